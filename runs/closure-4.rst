=====================================================================
Run closure-4: a clean run of make signoff, the top's sign-off failing
=====================================================================

Run closure-4 is one ``make signoff`` from a clean checkout of commit dc0b2bc into an empty build
folder (``build`` a link to an empty cache folder), started at 05:55 UTC on 22 December 2026 on
15 cores. It reached the sign-off of both levels, closed and recovered, and flat timing of the
closed levels. The machine was then replaced while the run's last steps (the project's checks of
the recovered levels and the hand-off views) were still running, and its build folder and log went
with it. The figures below are those read from the run's reports and sign-off output while it ran;
the report excerpts, layout and clock pictures in the repository are still run closure-2's, since
none of closure-4's files could be copied before the machine went. The steps that were not read
are named as such.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Notes
   * - tile, synthesis to views
     - 05:55 to 06:47
     - the netlist, LEF and fast view are byte for byte those of runs closure-3 and closure-1
   * - tile sign-off, recovery and recovered sign-off (beside the top's flow)
     - from 06:47
     - SIGNOFF PASS closed (27 checks passed) and recovered (28 passed, frozen check passed)
   * - top synthesis to placement
     - 06:47 to 07:08
     -
   * - top clock tree
     - 07:08 to 07:24
     - port skew 59.8 ps at SS at the tree (placement estimate), at ``g_bank[6]``
   * - top global routing and repair
     - 07:24 to 07:56
     - no overflow; no slew miss in the repair's report (slew margin 30%)
   * - top detailed routing
     - 07:56 to 08:52
     - 0 violations
   * - top routed ECO
     - 08:52 to 08:55
     - 8 slew swaps, 0 setup swaps, 0 clock swaps, 561 hold swaps
   * - top finish and GDS
     - 08:55 to 09:04
     -
   * - top sign-off (beside the top's recovery)
     - 09:05 to 09:50
     - SIGNOFF FAIL, 26 checks passed; failed slack, clocks, electrical
   * - top recovery
     - 09:04 to about 09:21
     -
   * - flat timing of the closed levels
     - after the top's sign-off
     - failed (below)
   * - scan shift, Vt mix, leakage, recovered top's sign-off, checks of the recovered levels,
       hand-off views
     - after 09:50
     - not read: the machine was replaced first

Results
=======

smx_tile: SIGNOFF PASS closed, 27 checks passed, setup +54.1 ps at SS and hold +8.4 ps at FF (the
figures of closure-1). Recovered: SIGNOFF PASS, 28 checks passed with the frozen check, setup
+10.15 ps, hold +8.6 ps, power 2.8436 mW, the figures of trial vt-tile-3.

spadefish_smx (closed): SIGNOFF FAIL, 26 checks passed. The checks routing, lvs, ir, power, bench,
mutants, coverage, gatesim, equiv, macros, crossings, constrained and sdc passed. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause read
   * - clocks
     - port skew 67.2 ps at SS in func against 55.5 ps, at ``u_p_output.p_row[0]_reg/CLK``
       (552.3 ps against the mean of 485.2 ps); 146 of 2,144 port registers over. The flow's
       routed clock report: 67.2 / 51.8 / 41.7 ps at SS / TT / FF
     - The tree aims the registers at their median arrival (555.7 ps at the tree) and the gates on
       ``p_ready`` 40 ps after it (595.7 ps), while the limit counts from the mean of all registers
       (540.4 ps at the tree, 15 ps under the median). The bank therefore stood about 55 ps after
       the mean by construction. The delay rounds had not settled: round 3 still padded 18 groups
       and removed 14 buffers at 32.5 ps a buffer, and ``u_gate_meta`` sat behind 7 delay buffers
       (``u_gate_valid`` 6, ``g_bank[1]``, ``[5]`` and ``[6]`` 5 each). In closure-2 the bank
       landed lower by chance (37.7 ps routed).
   * - slack
     - hold -1.6 ps at FF and -1.1 ps at TT in both modes, one endpoint: ``p_ready`` into
       ``u_p_output.u_gate_meta.u_icg/ENA``
     - The input's minimum delay of 0 counts from its reference pin,
       ``u_p_output.g_bank[1].slice_q[91]_reg/CLK`` at 448.8 ps at FF, while the meta gate's
       clock pin reads 549.9 ps, 101 ps later: the same late gate as above.
   * - electrical
     - slew 328.8 ps at SS (func and shift) on ``_35656_/D`` (OR5x1) against 320 ps
     - Its driver ``place11096`` is a BUFx2 that is already SLVT, so the ECO's slew round, which
       swaps flavours only, had nothing to swap; it needs a larger cell. The repair after global
       routing reported no slew miss.

The routed ECO read setup +28.3 ps and hold -5.0 ps at SS and hold -14.3 ps at FF before its swaps,
and setup +25.0 ps and hold -1.2 ps at SS and hold -6.0 ps at FF after them, in the flow's view
(103 endpoints still under its 10 ps margin at FF). The sign-off's own extraction read only the
one hold endpoint above under zero.

Flat timing of the closed levels (failed): func setup +23.4 ps and hold +12.8 ps at SS, setup
+141.2 ps and hold -0.1 ps at FF; shift hold -2.1 ps at FF and -2.3 ps at SS. The endpoints of
the flat hold misses were not read before the machine went.

What it gained against closure-2: the top's setup at SS is met with margin (+25.0 ps in the
flow's view after the ECO, against +8.3 ps in closure-2's sign-off), flat setup at SS is met
(+23.4 ps, against -0.5 ps), flat hold at FF reads -0.1 ps against -10.0 ps on the paths from the
tiles' outputs, the tree trial's lift limit removed the 364 ps clock-pin slew of closure-3, and
the ECO took 3 minutes (20 minutes unfinished in closure-3).

Fixes since
===========

- The tree's balance ends with a round on the port registers (commit c4c814e): a port group whose
  latest port register lies more than 42 ps after the mean of all registers at the tree loses a
  delay buffer, and one as far before it gains one. It aims at the cause of both the port skew
  and the ``p_ready`` hold miss into the meta gate. Trial closure-5 (``runs/closure-5.rst``)
  builds the tree on a placement of the same inputs.
- Not yet fixed: the slew on ``_35656_/D``. A flavour swap cannot help; a size change needs a
  legal place on the filled, routed database, and the cause of the repair's estimate reading
  under the routed slew was not read before the machine went. It stays in ``tb/pending``
  (``slew_sized_driver``).
