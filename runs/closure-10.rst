======================================================================================
Run closure-10: the top with the long-wire repair after global routing, no ECO routing
======================================================================================

Run closure-10 builds the design of commit 84fddd7 (flow, records after it) on a 15-core machine
of 2.0 GHz, the kind on which release 1.0's ``make signoff`` ran 5 h 35 min. It is not a clean
``make signoff``: it ran stage by stage as ``make signoff`` orders them, in one build folder, and
restarted at the stage that changed.

- The tile (synthesis to views, its sign-off, recovery and recovered sign-off) and the top up to
  its global routing ran from a checkout of 17482fa, whose inputs to those stages equal
  84fddd7's (``git diff 17482fa 84fddd7`` touches none of them). The flow repeats at its fixed
  thread counts: every figure of these stages equals closure-9's (the tile's sign-off +54.06 /
  +8.39 ps, recovered +10.15 / +8.60 ps; the tree's report and the global routing's repair
  counts).
- From the new stage after global routing (``grt_slew.tcl``) on, every stage ran from 84fddd7's
  flow: the resize of long wires' drivers, detailed routing, fill, the routed ECO, finish and
  GDS, and then the sign-off steps of ``make signoff`` in its order, with the hand-off views
  built and copied into ``handoff/`` (``make handoff-commit``) before the recovered top's
  sign-off.

Why the slew behind place11096 missed
=====================================

``scripts/net_probe.tcl`` on the flow's global routing (``5_1_1_grt_flow.odb``, the same database
as closure-9's; ``runs/reports/closure-10_grt_slew.txt``): ``place11096``, a BUFx2 that the
placement's repair put at (214, 142) um behind ``u_tile4/inf_seen``, drives one pin,
``_35656_/D``, 127 um north, over 20.8 fF of wire. On the global routes' estimate the slew reads
137.3 ps at the driver and 196.6 ps at the pin at SS, under the 224 ps that the repair aims at
with ``SLEW_MARGIN = 30``, so neither the repair after global routing nor the timing repair after
it touched the net. Routed and extracted, the pin read 328.6 to 330.3 ps in runs closure-4 to
closure-9, 1.67 times the estimate, and with closure-8's BUFx4 (SLVT) on the same wire still
283 ps: the estimate reads the slew that a long wire adds behind its driver too low, and the more
so the larger the driver. The net is not over the limit at any stage before routing, and no
repair margin on the flow's estimate alone reaches it without touching hundreds of other nets.

The fix is a stage of its own after the flow's global routing (``flow/spadefish_smx/grt_slew.tcl``,
``TOP_GRT_SLEW_AIM = 150``, ``TOP_GRT_SLEW_RISE = 40``): a net whose slew rises along its wire by
more than 40 ps and whose worst pin with a slew limit reads over 150 ps on the estimate takes the
smallest larger size of its driver's kind and flavour that brings it under 150 ps. In closure-10:
121 such nets, 96 drivers resized (``place11096`` BUFx2 to BUFx5, 196.6 to 144.5 ps on the
estimate), 25 nets that no size brings under the aim kept their drivers (the largest read 228.1
ps on the estimate; none of them broke the limit routed in closure-9 or here). On the flow's
estimate the worst setup slack stayed -11.2 ps (-11.14 before, the p_ready gate with its 25 ps of
extra setup uncertainty), and the worst hold in the flow's view fell from +6.5 to +1.5 ps.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC, 23 December 2026)
     - Notes
   * - tile, synthesis to views
     - 15:09 to 16:07
     - closure-9 on a faster machine: 26 minutes
   * - tile sign-off, recovery, recovered sign-off
     - 16:18 to 16:49
     - beside the top's flow; SIGNOFF PASS both
   * - top synthesis to placement
     - 16:07 to 16:31
     -
   * - top clock tree
     - 16:31 to 16:47
     -
   * - top global routing and repair (the flow's)
     - 16:47 to 17:21
     - repair: 712 slew violations found on the 30% margin, 317 cells resized, 456 buffers;
       timing repair 491 hold buffers; worst setup -11.14 ps on the flow's estimate
   * - long-wire resize (``grt_slew.tcl``)
     - 17:55 to 17:57
     - 96 drivers resized, 25 nets kept; legalisation moved cells 4.9 um at most
   * - top detailed routing and fill
     - 17:57 to 19:14
     - 14 threads, with the tile's ``--release`` run (2 threads) and a CI run (niced) beside it;
       the passes read 12,272, 907, 383, 5 and 0 violations
   * - top routed ECO
     - 19:14 to 19:17
     - see below; no edit, 0 nets routed again
   * - top finish and GDS
     - 19:17 to 19:32
     -
   * - top sign-off (closed), beside the top's recovery and the hand-off views
     - 19:32 to 20:05
     - SIGNOFF PASS; recovery 19:32 to 19:53, hand-off views 19:53 to 20:05
   * - recovered top's sign-off, with flat timing, scan shift, Vt mix and leakage of the closed
       levels beside it
     - 20:05 to 20:33
     - SIGNOFF PASS
   * - the recovered levels' flat timing, scan shift, Vt mix and leakage
     - 20:33 to 20:40
     - all pass

The routed ECO
==============

On the extracted wires (``runs/reports/spadefish_smx_eco.txt``): before, setup +2.9 ps at SS and
hold -8.6 ps at FF in the flow's view; port skew 56.1 ps at SS, then 48.8 ps with
``clkbuf_leaf_13_u_row_stats.clock_capture`` and 40.3 ps with ``clkbuf_split_15`` swapped to SLVT;
4 slew swaps (4 drivers over the limit, none left after the first round), 11 setup swaps, 706 hold
swaps; after, setup +14.9 ps at SS and hold -4.3 ps at FF in the flow's view (two endpoints whose
setup leaves no room for a delay cell, as in closure-8 and closure-9; sign-off reads +3.3 ps).
``eco_edits.tcl`` chose no edit: "0 drivers resized, 0 delay cells", and ``eco_route.tcl`` wrote
"ECO route: no edits, 0 nets routed again". The ECO's two sessions took 3 minutes; nothing was
routed after detailed routing.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (func)
     - Hold at FF (func)
     - Port skew at SS
   * - ``smx_tile``, closed
     - SIGNOFF PASS, 27 checks
     - +54.1 ps
     - +8.4 ps
     - 25.0 ps
   * - ``smx_tile``, recovered
     - SIGNOFF PASS, 28 checks; ``--release``: SIGNOFF PASS, 29 checks (``record`` 14 of 14)
     - +10.2 ps
     - +8.6 ps
     - 25.0 ps
   * - ``spadefish_smx``, closed
     - SIGNOFF PASS, 29 checks
     - +34.4 ps
     - +3.3 ps
     - 40.3 ps
   * - ``spadefish_smx``, recovered
     - SIGNOFF PASS, 31 checks (``frozen``, ``rebuilt`` and ``levels`` among them)
     - +10.0 ps
     - +3.3 ps
     - 40.3 ps

The top's worst hold at FF, +3.3 ps closed and recovered, runs from
``u_p_output.g_entry[3].g_slice[2].slice_q[4]_reg`` into the scan input of
``u_p_output.write_pointer[1]_reg`` (closure-9: the same path at +6.7 ps). The closed top's worst
setup at SS is +34.4 ps into ``u_max_unit.loop_max[4]_reg`` (closure-9: +21.5 ps); the recovered
top's +10.0 ps into ``u_row_stats.u_merge.row_1[27]_reg``. Clocks: port skew of ``clk`` 40.3 /
34.5 / 32.2 ps at SS / TT / FF against 55.5 ps at ``u_row_stats.capture_sums[175]_reg`` (mean
496.5 ps at SS), clock slew 50.5 ps at TT against 60 ps. ``electrical`` passes at every corner:
the slew behind ``place11096`` no longer misses. IR drop 2.22% closed and 2.21% recovered (VSS,
at ``clkbuf_1_1_0_clknet_spine_9``; VDD 2.13%) against 2.7%. Power 180.6 mW closed and 179.4 mW
recovered on the workload at TT. DRC on 194 of 968 windows, 89,882 markers in the 18 rules that
stock blocks break too, not judged. ``[[rebuilt]]`` on the recovered top: the LEF equal (the same
file as closure-9's) and 0 entries differing in either Liberty view, against the views that
this build wrote and ``make handoff-commit`` copied into ``handoff/`` before that sign-off.

Flat timing (``runs/reports/own_checks.txt``): closed func setup +24.5 ps at SS, hold +3.3 ps at
FF, shift hold +12.3 ps at FF; recovered func setup +10.0 ps at SS, hold +3.3 ps at FF, shift
hold +12.3 ps at FF. Scan shift: 9 top chains and the tile chain pass on the closed and recovered
netlists; the skipped flop fails as it must. Vt mix, recovered: tile SLVT 0.1%, RVT 72.6%; top
SLVT 0.8%, RVT 75.8% (32,607 swaps in the top, 378 taken back). TT leakage (``make leakage``,
Liberty state average): tile 0.03026 to 0.01430 mW; the top with its SRAM and register-file models
2.39863 to 2.36058 mW; block (eight tiles and the top) 2.641 to 2.475 mW.

Fallbacks in the flow
=====================

Every stage was read for a step that picks its result by time or turns a failure into another
design:

- the routed ECO's routing (``flow/spadefish_smx.mk``): a time-out of 50 minutes or a failure kept
  the swaps alone. Removed: a failure, a routing miss or an unrouted net fails the stage and
  ``make signoff``; a time-out of four hours stays only as a guard against a hung router, and
  fails the stage too;
- ``eco.tcl``: an error in choosing the edits kept the swaps alone. Removed: the error stops the
  stage;
- ``eco_edits.tcl``: a driver that no larger size mended was left as it was, for sign-off to find.
  Now an error stops the stage;
- kept, since each decides the same way on the same inputs: ``eco_route.tcl`` routes again up to
  three times after a pin without access point (DRT-1231), losing that net's wires; the port skew
  rounds of the tree and the ECO, and the recovery's rounds, undo a round that makes things worse;
  ``eco_edits.tcl`` gives no delay cell to an endpoint whose setup leaves no room (sign-off judges
  the hold); the flow's global routing stops on failure (``GENERATE_ARTIFACTS_ON_FAILURE`` unset).
  No other time-out stands in the flow or in ``make signoff``.

What this run does not show
===========================

- It is one build, restarted at the stage that changed, not a clean ``make signoff``; the two
  clean runs of one commit that show the flow repeats, one of them on a loaded machine, have not
  been run. The stages before global routing repeated closure-9's figures exactly here, on a
  slower machine.
- ``signoff run --release`` ran on both recovered levels of this build: the tile (SIGNOFF PASS,
  29 checks) and, in a checkout of 94a2516, the top, 20:51 to 21:23 (SIGNOFF PASS, 32 checks;
  ``rebuilt``, ``frozen``, ``levels`` and ``record``, 18 of 18 figures, pass;
  ``runs/reports/closure-10_release_spadefish_smx.txt``). Release 1.0.1 then waited for the
  two clean runs, which runs closure-11 and closure-12 made (``runs/release-1.0.1.rst``).
- Routing only the nets that an ECO edit touches is the flow's path now, but no edit came, so it
  was not exercised; why it did not converge in trial closure-7 (457 violations in the first pass
  for one resized driver) was not found.

Hold buffers by cause
=====================

The recovered top has 9,484 hold buffers (``hold*``) among its 44,046 cells, the same count as
closure-9's. ``make hold-buffers`` on its sign-off run (``runs/reports/closure-10_hold_buffers.txt``)
counts them by where their chain starts and ends, first match wins, with the worse of the two
modes' sign-off hold slack at FF at the endpoints each buffer reaches:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Median endpoint slack at FF
     - Buffers whose endpoints keep at least their own delay of slack
     - The flow's margins on these paths, above sign-off's 8 ps
   * - input ports
     - 1,388 (14.6%)
     - 69.0 ps
     - 1,383
     - 10 ps repair margin; 20 ps more hold uncertainty at the registers the inputs reach
   * - tile outputs
     - 597 (6.3%)
     - 73.4 ps
     - 592
     - 10 ps; the tiles' early derate of 0.89 (about 10 ps on an output arc)
   * - tile inputs
     - 0
     - -
     - 0
     - 10 ps; 15 ps more at the tiles' clock pins (chains into tiles start at ports or tile
       outputs, and count there)
   * - scan neighbours (every endpoint a scan input)
     - 5,873 (61.9%)
     - 50.7 ps
     - 5,382
     - 10 ps; shift paths repaired with ``scan_en`` free
   * - the top's own registers
     - 1,626 (17.1%)
     - 55.7 ps
     - 1,558
     - 10 ps

The fourth column is an estimate for later work, not a timing result: it takes one buffer out at
a time with its wire and load unchanged. Read so, most buffers lie beyond what sign-off needs at
FF, and most of them serve scan neighbours; the buffers stand in this release.
