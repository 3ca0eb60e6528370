==========================================================================================
Run closure-8: a clean run of make signoff, the top failing on port skew alone
==========================================================================================

Run closure-8 is one ``make signoff`` from a clean checkout of commit 08e6856 into an empty build
folder (``build`` a link to an empty cache folder), started at 23:07 UTC on 22 December 2026 on
15 cores. Trial eco-route-all (below) ran beside it until 00:11, and trial closure-8b from 01:50.
It ran every step to the end (02:07) and failed three: the closed top's sign-off, the recovered
top's sign-off and flat timing of the recovered levels. Its report excerpts are in
``runs/reports/`` (``scripts/report_excerpts.sh closure-8``), and the layout pictures
``doc/images/spadefish_smx.png``, ``spadefish_smx_place.png`` and ``smx_tile_routed.png`` come from
it; the clock-tree pictures and the IR map are still run closure-2's.

Against run closure-6 (e7315e1) the run carries:

- aa8187b: ``stat_ready`` out of the flow's hold margin on the inputs; the routed ECO routes delay
  cells only for the flow's own hold misses, and starts its routing again after DRT-1231.
- 08e6856: the routed ECO routes every signal net again from its guides (``TOP_ECO_ROUTE_ALL``),
  clock nets keeping their wires; the tree's round aims the port registers at 34 ps from the mean
  (``PORT_SKEW_AIM``, was 42); and the cells that ``p_ready`` reaches take 10 ps more hold
  uncertainty in the flow once the tree stands.

The placement is closure-6's: no input of synthesis, floorplan or placement changed.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Notes
   * - tile, synthesis to views
     - 23:07 to 23:37
     - the tile's sign-off, recovery and recovered sign-off then ran beside the top's flow
   * - top synthesis to placement
     - 23:38 to 23:49
     -
   * - top clock tree
     - 23:49 to 23:57
     - port round: 64.3 ps, then 47.7, 33.9 and 33.9 ps (six delay buffers removed); the tree's
       report after its repair: port skew 41.2 ps at SS at ``u_row_stats.capture_sums[175]_reg``,
       8,993 hold buffers counted (closure-6: 8,035)
   * - top global routing and repair
     - 23:57 to 00:13
     - no overflow; setup -11.1 ps in the flow's view on ``g_bank[7]``'s enable (with its 25 ps
       more uncertainty); 491 hold buffers for 436 endpoints
   * - top detailed routing and fill
     - 00:13 to 00:42
     - 0 violations
   * - top routed ECO, swaps and edits
     - 00:42 to 00:43
     - 5 slew swaps, 718 hold swaps; before: setup +18.8 ps at SS, hold -9.0 ps at FF; after:
       hold -4.3 ps at FF in the flow's view (two endpoints whose setup left no room for a delay
       cell); edit: ``place11096`` BUFx2 to BUFx4 (SLVT), 88.6% of the limit on its net
   * - top routed ECO, routing of every signal net
     - 00:43 to 01:19
     - 45,934 nets, 45,844 wires removed; the passes read 12,984, 1,189, 791, 11, 5, 5 and 0
       violations
   * - top finish and GDS
     - 01:19 to 01:27
     - the flow's routed report: setup +9.9 ps at SS, hold -1.5 ps at FF; port skew 59.4 ps at SS
   * - top sign-off (beside the top's recovery), then the rest
     - 01:28 to 02:07
     - closed top SIGNOFF FAIL (clocks), recovered top SIGNOFF FAIL (slack, clocks); flat timing of
       the recovered levels failed; the rest passed

Results
=======

smx_tile: SIGNOFF PASS closed (27 checks) and recovered (28 with the frozen check), as in
closure-6: the tile's inputs have not changed.

spadefish_smx, closed: SIGNOFF FAIL, 28 checks passed, failed clocks alone
(``runs/reports/spadefish_smx_signoff.txt``). ``slack`` passes at every corner in both modes:
setup +21.5 ps at SS, hold +6.7 ps at FF, +14.4 ps at TT and +23.5 ps at SS. ``electrical``
passes: the BUFx4 on ``place11096`` landed, and ``_35656_/D`` no longer misses. drc, lvs,
routing, ir, goals, power and the function checks pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause read
   * - clocks
     - port skew 59.4 ps at SS in func against 55.5 ps, ``u_row_stats.capture_sums[175]_reg/CLK``
       at 555.8 ps against the mean of 496.4 ps, 1 of 2,144 port registers over
     - the register is a port register only through a scan port, and the tree's round and its aim
       left every scan port out, so the round never saw it (33.9 ps at its end, 41.2 ps in the
       tree's report, which counts it). Routed, its leaf buffer
       ``clkbuf_leaf_13_u_row_stats.clock_capture`` took 56.1 ps with its input wire from
       ``clkbuf_split_15``, against 24.7 ps for a sibling leaf, while the mean fell 43 ps from the
       tree's estimate. The ECO's extraction of the routed wires before its own routing read
       56.7 ps. Commits 3ab8e7b and a3c30aa add a port skew round to the ECO and count the
       chains' ends in both rounds (trial closure-8b).

spadefish_smx, recovered: SIGNOFF FAIL, 28 checks passed including frozen, failed clocks (the
same port skew, 59.4 ps) and slack: setup -31.9 ps at SS in func, ``score_valid`` into
``u_score_input.g_slice[7].u_gate.u_icg/ENA``, 7 endpoints, 62.6 ps in all. The path runs through
five cells that the recovery swapped to RVT; sign-off counts the input's budget from the late
arrival of ``u_p_output.g_entry[0].g_slice[2].slice_q[38]_reg/CLK`` (534.7 ps, the register
nearest the mean of 496.3 ps), and the recovery's own view kept its 10 ps margin. closure-6's
recovered top missed the same way from ``stat_ready`` (-27.7 ps). Commit fe514cb keeps the paths
of the score port's control inputs and of ``stat_ready`` in their flavours (trial closure-8b).

Flat timing (``runs/reports/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Levels
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - closed
     - setup +21.5 ps, hold +23.5 ps
     - setup +150.8 ps, hold +6.7 ps
     - setup +941.1 ps, hold +26.2 ps
     - setup +1023.7 ps, hold +10.3 ps
   * - recovered
     - setup -41.8 ps, hold +25.7 ps
     - setup +150.7 ps, hold +6.7 ps
     - setup +880.8 ps, hold +35.2 ps
     - setup +1005.1 ps, hold +13.7 ps

Flat timing of the closed levels passes in both modes at SS and FF for the first time (closure-6:
setup -19.5 ps, hold -0.5 ps). The recovered levels miss setup at SS, the path of the recovered
top's miss above.

Scan shift: all 9 chains of the top and the tile's chain pass on the closed and on the recovered
netlists, and the tile chain with one flop skipped fails, as it must.

Vt mix (``make vt-mix``, cells without fillers, taps and decaps): closed tile SLVT 0.2%, RVT 0.5%
of 19,679; closed top SLVT 0.9%, RVT 1.9% of 44,046 (reported, not judged); recovered tile SLVT
0.1%, RVT 72.6%; recovered top SLVT 0.8%, RVT 76.3%: both recovered levels inside the mix.

TT leakage (``make leakage``, Liberty state average; timer in brackets): one tile 0.03026 to
0.01430 mW (0.02223 to 0.00985); the top's own cells 0.07801 to 0.03990 mW, with its 16 SRAM and
2 register-file models 2.39820 to 2.36009 mW; the block (eight tiles and the top) 2.640 to 2.474
mW.

Hand-off views (``make handoff``) were built from the recovered top; since it is not signed off,
no LEF or Liberty was committed.

Trial eco-route-all
===================

Commit 08e6856 routes every signal net again from its guides in the top's routed ECO
(``ECO_ROUTE_ALL``, 'signoff help closing': on a routed block that took 20 minutes and kept slack
within 7 ps), where aa8187b routed only the nets that the edits touched. Trial eco-route-all ran
that ``eco_route.tcl`` (the working copy that 08e6856 then committed with two more comment lines
at its head) with ``ECO_ROUTE_ALL=1`` on trial closure-7's ``5_4_eco.odb`` and its edits
(``place11096`` BUFx2 to BUFx4 SLVT), on 12 threads, from 22:59 to 23:46, closure-8 running beside
it from 23:07; then ``make top-finish`` and ``signoff run signoff/spadefish_smx.toml --only
parasitics,electrical,corners,slack,clocks,routing,lvs`` in a build folder and clone of its own
(to 00:11). It is a trial, and signs nothing off.

- ECO routing (``runs/reports/eco-route-all_eco_route.txt``): 45,093 nets routed again, 45,003
  wires removed; the router's passes read 12,260, 1,085, 721, 2 and 0 violations (closure-7's own
  detailed routing: 12,163, 866, 384, 8, 0), in 46 minutes of wall time. The session then stopped on an error after it had written ``5_4_eco_routed.odb``:
  two comment lines had been added to the head of ``eco_route.tcl`` while it ran, and the
  interpreter read the rest of the file at the shifted offset (``invalid command name
  "bal_connect"``). The database was written before that point, and is the one that the trial
  finished.
- Sign-off (``runs/reports/eco-route-all_signoff_trial.txt``): electrical passes (the worst slew
  at SS is now 311.5 ps on ``_33432_/Y``; ``_35656_/D`` no longer appears), routing and LVS pass;
  setup at SS +24.3 ps (closure-7 +30.2 ps), hold at FF -1.39 ps on the same ``p_ready`` path
  (closure-7 -1.43 ps), port skew 56.2 ps at SS at the same register (closure-7 56.5 ps). The full
  routing moved slack by at most 6 ps; the hold and port skew misses are closure-7's, which
  closure-8's other two changes address.

Trial closure-8b
================

Commits 3ab8e7b and a3c30aa give the routed ECO a port skew round (``eco_port_skew.tcl``): on the
extracted wires at SS, each port register more than 48 ps after the mean arrival has the nearest
buffer on its clock path that has a faster flavour swapped to it, one a round, and a round that
leaves the port skew worse is undone. They also count the scan chains' first and last flops as
port registers, in that round and in the tree's own round, as the clock report and sign-off do.
Commit fe514cb keeps the flavours of the paths from the score port's control inputs and from
``stat_ready`` in the leakage recovery. Trial closure-8b ran fe514cb on closure-8's routed and
filled top (``5_3_fillcell.odb``, with closure-8's synthesis, floorplan, placement and tree
databases and its tile, views and tile sign-off runs copied) in a build folder and clone of its
own: ``make top-eco`` (01:50 to 02:30), ``make top-finish`` and the closed top's sign-off, and
``make top-recover`` and ``make signoff-top-recovered`` (02:44 to 03:17). The tree was not built
again, so a3c30aa's change to the tree's round has not run; the trial is not a clean ``make
signoff`` and signs nothing off.

A first start of the trial was stopped at 02:42: its ``make top-finish`` found no ``4_cts.odb``
in the copied folder and began to rebuild the top from synthesis, beside a ``make top-recover``
doing the same. Both were ended, closure-8's synthesis to tree databases copied in (the netlist
byte for byte equal), and the finish and recovery started again from the ECO's ``5_route.odb``.

- ECO (``runs/reports/closure-8b_eco_vt.txt``): port skew 56.7 ps at SS on the extracted wires
  before; ``clkbuf_leaf_13_u_row_stats.clock_capture`` and then ``clkbuf_split_15`` swapped to
  SLVT took it to 49.3 and 40.9 ps; then 5 slew and 716 hold swaps and the BUFx4 on
  ``place11096``, as in closure-8. The routing of every signal net read the same passes as
  closure-8's (12,984 to 0 violations).
- The flow's routed clock report: port skew 43.5 / 33.9 / 36.7 ps at SS / FF / TT
  (closure-8: 59.4 / 39.4 / 46.5), SS spread 83.3 ps.
- Closed top's sign-off (``runs/reports/closure-8b_signoff_trial.txt``): 29 checks pass,
  ``clocks`` and ``levels`` among them, with setup +21.5 ps at SS and hold +6.7 ps at FF, as in
  closure-8. ``record`` fails: the clone's ``runs/signoff.csv`` held closure-6's recovered setup
  figure (-27.7 ps) against the closed top's +21.5 ps; that run was not made with ``--record``.
- Recovery: the kept paths hold 301 cells (849 on their nets); 44,046 cells end SLVT 0.8%, RVT
  75.8%, the top's own cells 0.07815 to 0.04027 mW at TT (the script's figure); setup +10.8 ps at
  SS and hold -3.3 ps at FF in the script's view.
- Recovered top's sign-off: SIGNOFF PASS, 30 checks, ``frozen`` among them; setup +10.8 ps at
  SS, hold +6.7 ps at FF.
- Flat timing on the trial's sign-off runs (``make flat-timing`` and ``make
  flat-timing-recovered``, ``runs/reports/closure-8b_flat.txt``): closed func setup +21.5 ps at SS,
  hold +6.7 ps at FF; recovered func setup +10.1 ps at SS (closure-8: -41.8 ps), hold +6.7 ps at
  FF; shift hold +10.3 / +12.0 ps at FF, closed / recovered. Every figure passes.
- The scan shift, Vt mix and leakage steps were not run on the trial. ``signoff run
  signoff/spadefish_smx.recovered.toml --release`` on the trial's recovered top (03:18 to 03:48,
  ``runs/reports/closure-8b_release_trial.txt``) ended SIGNOFF PASS, 31 checks, with ``rebuilt``
  not applicable: no committed view is listed under ``[[rebuilt]]`` yet, and the hand-off views
  were not built on the trial. This shows the release bars on a trial layout; it is not the
  release.
