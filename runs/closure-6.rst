==========================================================================================
Run closure-6: a clean run of make signoff, the top failing on one setup path and one slew
==========================================================================================

Run closure-6 is one ``make signoff`` from a clean checkout of commit e7315e1 into an empty build
folder (``build`` a link to an empty cache folder), started at 18:12 UTC on 22 December 2026 on
15 cores, with nothing else running beside it but a CI check of the repository and, from 20:25,
the trials below. It ran every step to the end (21:05) and failed four: the closed and the
recovered top's sign-off, and flat timing of the closed and of the recovered levels. Its report
excerpts are in ``runs/reports/`` (``scripts/report_excerpts.sh closure-6``), and the layout
pictures ``doc/images/spadefish_smx.png``, ``spadefish_smx_place.png`` and ``smx_tile_routed.png``
come from it; the clock-tree pictures and the IR map are still run closure-2's.

Against run closure-4 (dc0b2bc) the run carries the tree's round on the port registers (c4c814e,
trial closure-5), 20 ps more hold uncertainty in the flow on the registers that the inputs reach
once the tree stands (2678fe5), and a routed ECO in two sessions (e7315e1): ``eco.tcl`` swaps
flavours as before and then chooses, on the extracted wires, the edits that swaps cannot make
(``eco_edits.tcl``), and ``eco_route.tcl`` makes them on a fresh read of the swapped database and
routes the nets they touch, the stage keeping the swaps alone if that routing fails.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Notes
   * - tile, synthesis to views
     - 18:12 to 18:36
     - the tile's sign-off, recovery and recovered sign-off then ran beside the top's flow
   * - top synthesis to placement
     - 18:36 to 18:44
     -
   * - top clock tree
     - 18:44 to 18:51
     - the tree's log reads as trial closure-5's line for line (port round: 64.3 to 40.8 ps);
       5,276 hold buffers in the tree's repair (closure-5: 4,526)
   * - top global routing and repair
     - 18:51 to 19:17
     - no overflow; setup -5.1 ps in the flow's view on ``g_bank[7]``'s enable after repair;
       1,605 hold buffers for 1,484 endpoints (closure-5: 437 for 402)
   * - top detailed routing and fill
     - 19:17 to 19:45
     - 0 violations
   * - top routed ECO, swaps and edits
     - 19:45 to 19:46
     - 5 slew swaps, 549 hold swaps; edits chosen: ``place11096`` BUFx2 to BUFx4 (SLVT), 74
       delay cells
   * - top routed ECO, routing of the edits
     - 19:46 to 20:07
     - failed (below); the stage kept the swaps alone
   * - top finish and GDS
     - 20:07 to 20:11
     -
   * - top sign-off (beside the top's recovery)
     - from 20:11, 587 s
     - SIGNOFF FAIL: slack, electrical
   * - recovered top's sign-off, flat timing, scan shift, Vt mix, leakage, hand-off views
     - to 21:05
     - recovered top SIGNOFF FAIL (slack, electrical); flat timing failed; the rest passed

Results
=======

smx_tile: SIGNOFF PASS closed (27 checks passed, setup +54.1 ps at SS, hold +8.4 ps at FF) and
recovered (28 passed with the frozen check, setup +10.15 ps, hold +8.6 ps, 2.8436 mW), the
figures of closure-4 and closure-1: the tile's inputs have not changed.

spadefish_smx, closed: SIGNOFF FAIL, 27 checks passed, failed slack and electrical
(``runs/reports/spadefish_smx_signoff.txt``). ``clocks`` passes (closure-4 failed port skew), and
no hold path misses at any corner in either mode (closure-4: -1.6 ps on ``p_ready``; trial
closure-5: -3.7 ps on ``score_data[1015]``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause read
   * - slack
     - setup -20.4 ps at SS in func, ``stat_ready`` into
       ``u_row_stats.g_skid[1].u_gate_skid.u_icg/ENA``; 4 of 20,209 endpoints, 51.4 ps in all
     - the path holds two HB4 delay cells (``hold14002``, ``hold14003``, 75.8 and 116.8 ps at
       SS) that the hold repair put on ``stat_ready``, which 2678fe5 had given 20 ps more hold
       uncertainty with the other inputs; its input delay counts from
       ``u_p_output.g_entry[0].g_slice[6].slice_q[20]_reg/CLK`` at 555.5 ps. The flow's own view
       read every setup path at SS +10.9 ps or better after the ECO (``spadefish_smx_eco.txt``).
       Fixed at commit aa8187b by leaving ``stat_ready`` out, as ``p_ready`` was.
   * - electrical
     - slew 330.3 ps at SS on ``_35656_/D`` in func and shift, against 320 ps
     - the same pin as in closure-4 and closure-5; the ECO chose ``place11096`` BUFx2 to BUFx4
       (89.3% of the limit on its net with the extracted wires), but the routing of the edits
       failed, so the driver stayed a BUFx2
   * - (routed ECO)
     - the routing of 109 nets (74 delay cells, one resized driver) read 581 and then 496
       violations, and stopped in its third pass on ``u_p_output.g_entry\[2\].meta_q\[7\]_reg/SE``
       with DRT-1231 (a pin without access point), on a net that no edit touched
     - 'signoff help closing' names this stop and its remedy: the net loses its wires too and
       routing starts again. aa8187b does that (at most three times), and routes only endpoints
       that miss in the flow's view (74 endpoints under 5 ps took a cell each here, while
       sign-off read no hold miss on the swaps alone)

The flow's routed report (``spadefish_smx_timing_6_final.txt``): setup +9.3 ps at SS, hold -1.6 ps
at FF in its own extraction; clock report (``spadefish_smx_clock_6_final.txt``): port skew 49.7 /
40.7 / 43.5 ps at SS / FF / TT against 55.5 ps, register spread 136.9 ps at SS, 9,682 hold
buffers counted.

spadefish_smx, recovered: SIGNOFF FAIL, 28 checks passed including frozen (no cell moved), failed
slack (setup -27.7 ps at SS, ``stat_ready`` into ``u_row_stats.stat_word[37]_reg/D``, 27
endpoints) and electrical (the same slew, 330.2 ps). The recovery keeps its setup margin on the
flow's view, which did not see the ``stat_ready`` miss.

Flat timing (``runs/reports/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Levels
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - closed
     - setup -19.5 ps (``stat_ready``), hold +15.6 ps
     - setup +142.8 ps, hold -0.5 ps (``u_p_output.g_entry[3].g_slice[6].slice_q[112]_reg/D``,
       and -0.05 ps on ``slice_q[96]``)
     - setup +937.5 ps, hold +24.9 ps
     - setup +1022.1 ps, hold +0.7 ps
   * - recovered
     - setup -27.2 ps, hold +15.5 ps
     - setup +142.5 ps, hold +0.7 ps
     - setup +875.9 ps, hold +24.9 ps
     - setup +1003.2 ps, hold +0.6 ps

The shift misses of closure-4 (-2.1 / -2.3 ps) are gone. The func FF hold miss is into the output
FIFO's entries, whose paths come from the tiles' outputs; the top's sign-off passes them.

Scan shift: all 9 chains of the top and the tile's chain pass on the closed and on the recovered
netlists, and the tile chain with one flop skipped fails, as it must.

Vt mix (``make vt-mix``, cells without fillers, taps and decaps): closed tile SLVT 0.2%, RVT 0.5%
of 19,679; closed top SLVT 1.0%, RVT 1.5% of 44,343 (reported, not judged); recovered tile SLVT
0.1%, RVT 72.6%; recovered top SLVT 0.8%, RVT 77.3%: both recovered levels inside the mix.

TT leakage (``make leakage``, Liberty state average; timer in brackets): one tile 0.03026 to
0.01430 mW (0.02223 to 0.00985); the top's own cells 0.07966 to 0.03946 mW, with its 16 SRAM and
2 register-file models 2.39985 to 2.35965 mW; the block (eight tiles and the top) 2.642 to 2.474
mW.

Hand-off views (``make handoff``) were built from the recovered top; since it is not signed off,
the committed LEF and Liberty were not replaced.

Trial closure-7
===============

Commit aa8187b changes only what runs after the top's placement (the SDC's post-tree branch and the
ECO), so trial closure-7 starts the top from closure-6's placement (its ``3_place.odb``, with the
tile's views, results and GDS copied from closure-6) in a build folder of its own, from a clone of
aa8187b, and runs ``make top-cts`` and ``make top-route`` (20:29 to 21:56). It is a trial, not a
``make signoff``, and signs nothing off.

- Tree: 5,339 hold buffers in the tree's repair; global routing no overflow, setup -11.0 ps in the
  flow's view on ``g_bank[7]``'s enable after repair (with its 25 ps more uncertainty on the cells
  that ``p_ready`` reaches), 622 hold buffers for 642 endpoints (closure-6: 1,605 for 1,484, with
  ``stat_ready`` in the margin); detailed routing 0 violations.
- ECO, swaps and edits: before, setup -1.9 ps at SS and hold -4.5 ps at FF in the flow's view; 7
  slew, 28 setup and 312 hold swaps; after, setup +6.7 ps at SS and hold +6.5 ps at FF; edits:
  ``place11096`` BUFx2 to BUFx4 (88.8% of the limit on its net), no delay cell, since no endpoint
  missed hold in the flow's view.
- ECO, routing of that one resized driver (2 nets): the router's first pass read 457 violations and
  its second 453; it stopped in its third on ``u_p_output.g_bank\[3\].slice_q\[31\]_reg/SE``
  (DRT-1231), and the retry of aa8187b destroyed that net's wires (``scan_enable_392``) and routed
  again, as planned. The routing was stopped at 21:56 by ending its process, so that the trial could reach
  sign-off the same evening; the stop also ended ``make top-route``, and the stage's fallback (the
  swaps alone as ``5_route.odb``) was then made outside make, ``5_route.sdc`` written and ``make
  top-finish`` and ``make signoff-top`` run (21:56 to 22:20). The route-stage gates at
  ``5_route`` did not run; those of ``6_final`` did, in ``top-finish``.
- The violations do not come from the edit alone. The kit's flavours differ only in their implant
  layers (LVTN/LVTP, SLVTN/SLVTP, RVTN/RVTP in its LEF), which the router may check, and the first
  pass's counts were close to the swap counts (581 for 554 swaps in closure-6, 457 for 347 here). A
  second trial routed the same resize on closure-7's database without the swaps (the swaps to be
  made after routing): its first pass still read 250 violations at half way, on 8 threads, and was
  stopped to leave the machine's memory to the sign-off run. The cause was not found. 'signoff
  help closing' names a second way, which no run here has tried: destroy every wire, keep the
  guides, and run detailed routing in full (20 minutes on its example, slack within 7 ps).

Sign-off of the trial's top (``signoff run signoff/spadefish_smx.toml``, its own build folder;
``runs/reports/closure-7_signoff_trial.txt``, the ECO's lines in ``closure-7_eco.txt``): SIGNOFF
FAIL, 25 checks passed, failed slack, clocks, electrical and levels. ``levels`` fails because the
trial's tile GDS was copied from closure-6 and no sign-off run of the trial's own judged it; drc,
lvs, routing, ir, power and the function checks pass. The three others:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup met at every corner (``stat_ready`` no longer misses); hold -1.4 ps at FF in func
       and shift, ``p_ready`` into ``u_p_output.u_gate_valid.u_icg/ENA`` through one HB4 delay
       cell, the input's minimum delay counting from ``u_score_input.g_slice[2].slice_q[54]_reg``
       at 296.7 ps while the gate's clock pin reads 353.0 ps; the flow's view read hold at FF +6.5
       ps after its swaps
   * - electrical
     - the same slew, 328.6 ps at SS on ``_35656_/D``
   * - clocks
     - port skew 56.5 ps at SS in func against 55.5 ps, ``u_p_output.p_shift[5]_reg/CLK`` at
       552.4 ps against the mean of 495.9 ps; 18 of 2,144 port registers over (closure-6 passed
       at 49.7 ps on the same tree: the routed arrivals moved with the hold repair's changes)

The flow's routed report: setup +4.9 ps at SS, hold +6.5 ps at FF; port skew 56.5 ps at SS at
``u_p_output.p_shift[5]_reg`` (closure-6: 49.7 ps), SS spread 98.5 ps, 8,657 hold buffers counted.
