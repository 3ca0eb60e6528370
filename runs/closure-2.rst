=====================================
Run closure-2: the second closure pass
=====================================

Run closure-2 rebuilt the top level from its clock tree onwards, on the placement of run closure-1,
and signed it off. It is a pass of the closure work, not a run from a clean checkout: the placed
database ``3_place.odb`` of closure-1 (commit c22a9bc) was used as it stood, byte for byte, in a
scratch build folder, and so were the tile's layout, views and sign-off, whose inputs have not
changed since closure-1. The flow's settings that this pass changed and that the placement stage
also reads (the slew margin, 20 to 30%, and the flow's own constraints, ``flow.sdc``) therefore
acted only from the clock tree on. A run of ``make signoff`` from a clean checkout has still to
show the same figures.

Steps
=====

All times UTC on 21 December 2026, on 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Notes
   * - tree trial top-cts-12
     - 075f864
     - 18:54 to 19:06
     - ``runs/spadefish_smx-cts.rst``; routed to global routing, where the bank gates' enables
       read -2.9 ps without the flow's margin; detailed routing was stopped after 6 minutes
   * - tree top-cts-13
     - 9f164e2 (run from the working tree, committed at 22:00 with two comments reworded)
     - 20:07 to 20:17
     - repeaters on the far bank gates' enables, bank aimed 40 ps after the target
   * - global routing with repair
     - 9f164e2
     - 20:19 to 20:58
     - no overflow; 1,009 hold buffers
   * - detailed routing
     - 9f164e2
     - 20:58 to 21:45
     - 14 threads, 42 min 53 s, 0 violations
   * - first ECO, finish
     - 9f164e2
     - 21:47 to 22:14
     - 127 Vt swaps (4 faster for slew, 123 slower for hold, margin 3 ps)
   * - sign-off of the first ECO, ``--only timing``
     - 9f164e2
     - 22:14 to 22:35
     - port skew, clock slew and slew limits met; setup -4.6 ps, hold -4.9 ps at FF
   * - second ECO (``make top-eco``), finish
     - 3e710eb (the ECO's setup round and hold margin of 10 ps)
     - 22:26 to 22:41
     - 377 Vt swaps on the same filled database (4 for slew, 11 faster for setup, 362 slower
       for hold)
   * - sign-off of the top (``make signoff-top``)
     - 3e710eb
     - 22:42 to 23:09
     - 14 threads; SIGNOFF OPEN, 28 checks passed, open: slack
   * - scan shift, Vt mix, leakage, hand-off views
     - 3e710eb
     - 22:50 to 23:03
     - beside the sign-off
   * - flat timing (``make flat-timing``)
     - 3e710eb
     - 23:12 to 23:24
     - after the sign-off, whose parasitics it reads; a first start at 22:53 was stopped, since
       the sign-off had not yet written them

Changes from closure-1
======================

- The tree (C1, C2), in ``runs/spadefish_smx-cts.rst`` as trials top-cts-12 and top-cts-13: the
  registers aim at the median arrival; the ten gates on ``p_ready`` are SLVT ICGx3 that drive
  their leaf buffers directly; the output bank aims 40 ps and the read pointer 40 ps after the
  register target; the four bank gates over 60 um from their enable's driver get a repeater
  halfway; clock nets over 55 ps of slew at the tree are split in two.
- The flow's constraints (``flow.sdc``) carry 25 ps more setup uncertainty at the cells that
  ``p_ready`` reaches and 15 ps more hold uncertainty at the tiles' clock pins.
- The repair after global routing works to a slew margin of 30% (was 20%).
- The routed ECO (C5) has a setup round by faster flavours (paths under 5 ps, keeping 15 ps of
  hold on the cell), works to a hold margin of 10 ps (was 3), and prints each corner's worst path
  beside its summary line.
- The clock report lists each macro clock pin's arrival and its offset from the register mean.

Results
=======

smx_tile: the layout, views and SIGNOFF PASS of run closure-1 (setup +54.1 ps, hold +8.4 ps).

spadefish_smx: SIGNOFF OPEN, 28 checks passed; open: slack, on the pending list
(``runs/reports/spadefish_smx_signoff.txt``). Against closure-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-2
   * - setup at SS, func
     - -7.3 ps (3 endpoints, ``p_ready``)
     - +8.3 ps
   * - hold at FF, func and shift
     - met
     - -0.6 ps (1 endpoint, ``u_tile6/sum_out[11]`` into ``u_row_stats.capture_sums[185]_reg/D``)
   * - port skew SS / TT / FF
     - 96.4 / 71.5 / 57.7 ps
     - 37.7 / 27.9 / 25.9 ps (the flow's report); sign-off ``clocks`` passes
   * - clock slew at TT
     - 66.1 ps, 13 pins
     - 52.5 ps, none over 60 ps
   * - register latency at SS (flow's report)
     - 492.5 to 639.8 ps
     - 474.0 to 568.8 ps
   * - slew misses at SS
     - 2 pins, worst 334.4 ps
     - none; sign-off ``electrical`` passes
   * - static IR drop, VDD
     - 2.13%
     - 2.12%
   * - hold buffers (counted)
     - 8,979
     - 7,760
   * - flat timing, func at SS: setup
     - -21.6 ps
     - -0.5 ps (``p_ready`` into ``u_p_output.g_bank[7].u_gate``)
   * - flat timing, func at FF: hold
     - -2.2 ps (inside ``u_tile0``)
     - -10.0 ps (tile outputs into the top's registers)

Sign-off of the first ECO (``signoff run ... --only timing --out
build/signoff/spadefish_smx.timing``) read setup -4.6 ps at SS on one path into
``u_row_stats.u_merge.row_1[27]_reg``, which the flow read the same, and hold -4.9 ps at FF on 23
paths from the FIFO entries into the output bank, which the flow read no worse than -0.6 ps; it
also reported that nothing failed under the pending rows for clocks and electrical, which were
then removed. The second ECO (11 setup swaps, 362 hold swaps on the same filled database) closed
both of those; sign-off's one remaining miss is the tile output into ``capture_sums[185]``, whose
cells had no slower flavour left for the ECO.

Flat timing (``runs/reports/own_checks.txt``): func setup -0.5 ps at SS, into the gate of bank 7
on ``p_ready`` (+8.3 ps at worst in the top's sign-off, where the tile's view stands in for the
tiles); func hold -10.0 ps at FF on paths from the tiles' outputs into the top's registers
(``capture_sums[185]`` -10.0 ps, ``capture_sums[188]`` -6.4 ps, FIFO entry
``g_entry[1].g_slice[6].slice_q[94]`` -6.6 ps), where the top read -0.6 ps at worst with the
tile's view; the hold into ``u_tile0`` that closure-1 missed by 2.2 ps is not among the three
worst that the script lists. Shift meets setup and hold at both corners. The scan shift passed through all 9 chains of
the top and the tile's chain, and the tile chain with a skipped flop failed, as it must. The Vt
mix fails RVT at both levels and the leakage is that of the design before recovery, both on the
pending list.

Three weaknesses found in this pass, each now in the flow or on the pending list:

- The tree's balance leaves a group alone within 10 ps of its target, so aiming the bank 10 ps
  later (40 ps, from 30) moved only one of the eight bank gates.
- The timing repair after global routing removed the repeater on bank gate 0's enable again.
- The hold of paths out of the tiles reads up to 9.4 ps worse in flat timing than with the
  tile's view, as the hold into them did in closure-1 (12.9 ps); ``flow.sdc`` now gives the
  registers that the tiles' outputs reach 15 ps more hold uncertainty; tree trial top-cts-14
  shows its cost at the tree (8,248 hold buffers against 6,751) and was not routed.

The ECO's summary line (``sta::worst_slack_scene``) read -1297.7 ps at SS after the first ECO's
swaps, while the worst path of each corner, now printed beside it, read -4.6 ps at SS; after the
second ECO the two agreed. The cause in the summary call was not found (row
``eco_summary_line``).

The figures, the excerpts in ``runs/reports/`` (written by ``scripts/report_excerpts.sh`` from the
output of the steps above; the tile's excerpts are closure-1's files), the routed layout and clock
tree pictures and the IR map in ``doc/images/`` come from this run; the machine's build folder in
their paths is shortened to ``build/``.

Next pass
=========

A run of ``make signoff`` from a clean checkout with these changes, the flow's 15 ps of hold
uncertainty on the registers behind the tiles' outputs, and for ``p_ready`` a tighter balance of
the bank gates (or the repeaters kept through the repair), since flat timing leaves it 0.5 ps
short.
