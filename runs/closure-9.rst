==========================================================================================
Run closure-9: a clean run of make signoff, both levels signed off, closed and recovered
==========================================================================================

Run closure-9 is one ``make signoff`` from a clean checkout of commit fb7d9bf into an empty build
folder (``build`` a link to an empty cache folder), started at 04:18 UTC on 23 December 2026 on
15 cores, with nothing else running beside it. Every step passed (``make signoff: every step
passed``, 07:14): both levels end SIGNOFF PASS, closed and after leakage recovery. Its report
excerpts are in ``runs/reports/`` (``scripts/report_excerpts.sh closure-9``), and the layout
pictures ``doc/images/spadefish_smx.png`` (recovered top), ``spadefish_smx_place.png`` and
``smx_tile_routed.png`` (recovered tile), the top's clock-tree picture
``spadefish_smx_clock.png`` (``make clock-images``) and the IR map ``spadefish_smx_ir.png``
(``scripts/ir_trace.py`` on the recovered top's ``ir`` folder,
``runs/reports/closure-9_ir_trace_VDD.txt``) come from it. The tile's clock-tree picture written
from this run is the same file, byte for byte, as the one committed before.

Against run closure-8 (08e6856) the run carries:

- 3ab8e7b: a port skew round in the top's routed ECO (``eco_port_skew.tcl``): on the extracted
  wires at SS, each port register more than 48 ps after the mean arrival has the nearest buffer
  on its clock path that has a faster flavour swapped to it, one a round; a round that leaves the
  port skew worse is undone.
- a3c30aa: the scan chains' first and last flops count as port registers in that round and in the
  tree's own round, as the clock report and sign-off count them.
- fe514cb: the leakage recovery keeps the flavours of the paths from the score port's control
  inputs (``score_valid``, ``score_row``, ``score_half``, ``score_first``, ``score_last``) and from
  ``stat_ready``.
- 9b3dd3d, fb7d9bf: records only.

The tile's inputs did not change: its views, and the tile's closed and recovered databases'
sign-off figures, equal closure-8's (``smx_tile_slow.lib``, ``smx_tile_fast.lib``,
``smx_tile.lef`` and the recovered ``smx_tile_fast.lib`` are byte for byte the same files as
closure-8's).

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Notes
   * - tile, synthesis to views
     - 04:18 to 04:44
     - the tile's sign-off, recovery and recovered sign-off then ran beside the top's flow
   * - top synthesis to placement
     - 04:44 to 04:52
     -
   * - top clock tree
     - 04:52 to 04:58
     - port round on 2,227 port registers (the chains' ends and the gates of port registers now
       in): 64.3 ps, then 47.7, 45.8 and 45.8 ps, six delay buffers removed, one late group with
       no delay buffer to remove (``u_row_stats.u_gate_capture``); the tree's report after its
       repair: port skew 41.2 ps at SS at ``u_row_stats.capture_sums[175]_reg``, 8,993 hold
       buffers counted. ``4_cts.odb`` is byte for byte closure-8's: the round removed the same
       six buffers, so a3c30aa's change to the tree's round changed nothing in this tree
   * - top global routing and repair
     - 04:58 to 05:17
     - no overflow on any layer (14.0% of the resource used)
   * - top detailed routing and fill
     - 05:17 to 05:46
     - 0 violations; ``5_3_fillcell.odb`` is byte for byte closure-8's
   * - top routed ECO, swaps and edits
     - 05:46 to 05:47
     - port skew round: 56.7 ps at SS on the extracted wires, then 49.3 ps with
       ``clkbuf_leaf_13_u_row_stats.clock_capture`` and 40.9 ps with ``clkbuf_split_15`` swapped to
       SLVT; 5 slew swaps, 716 hold swaps; the BUFx4 on ``place11096``; before: setup +18.8 ps at
       SS, hold -9.0 ps at FF; after: hold -4.3 ps at FF in the flow's view (two endpoints whose
       setup leaves no room for a delay cell, as in closure-8)
   * - top routed ECO, routing of every signal net
     - 05:47 to 06:27
     - 45,934 nets, 45,844 wires removed; the passes read 12,984, 1,189, 791, 11, 5, 5 and 0
       violations
   * - top finish and GDS
     - 06:27 to 06:32
     - the flow's routed report: setup +9.9 ps at SS, hold +4.3 ps at FF; port skew 43.5 / 33.9 /
       36.7 ps at SS / FF / TT (closure-8: 59.4 / 39.4 / 46.5), SS spread 83.3 ps
   * - top recovery and its finish (``make top-recover``), beside the closed top's sign-off
     - 06:32 to 06:43
     - see "Recovery" below
   * - closed top's sign-off
     - 06:32 to 06:52
     - SIGNOFF PASS
   * - recovered top's sign-off, with flat timing, scan shift, Vt mix and leakage of the closed
       levels beside it
     - 06:52 to 07:08
     - SIGNOFF PASS
   * - the recovered levels' flat timing, scan shift, Vt mix and leakage; hand-off views
     - 07:08 to 07:14
     - all pass

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (func)
     - Hold at FF (func)
     - Port skew at SS
     - Excerpt
   * - ``smx_tile``, closed
     - SIGNOFF PASS, 27 checks
     - +54.1 ps
     - +8.4 ps
     - 25.0 ps
     - ``smx_tile_signoff.txt``
   * - ``smx_tile``, recovered
     - SIGNOFF PASS, 28 checks (``frozen`` among them)
     - +10.2 ps
     - +8.6 ps
     - 25.0 ps
     - ``smx_tile_recovered_signoff.txt``
   * - ``spadefish_smx``, closed
     - SIGNOFF PASS, 29 checks (``levels`` among them)
     - +21.5 ps
     - +6.7 ps
     - 43.5 ps
     - ``spadefish_smx_signoff.txt``
   * - ``spadefish_smx``, recovered
     - SIGNOFF PASS, 30 checks (``frozen`` and ``levels`` among them)
     - +10.8 ps
     - +6.7 ps
     - 43.5 ps
     - ``spadefish_smx_recovered_signoff.txt``

Setup and hold at every corner in both modes, from sign-off (ps; the worst endpoint of each is in
the run's ``report.json``):

.. list-table::
   :header-rows: 1

   * - Level
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - tile closed, setup / hold
     - +54.1 / +21.6
     - +146.6 / +14.3
     - +183.1 / +8.4
     - +4612.5 / +21.9
     - +4718.2 / +14.3
     - +4779.7 / +8.4
   * - tile recovered
     - +10.2 / +26.6
     - +113.6 / +14.4
     - +167.9 / +8.6
     - +4515.2 / +26.6
     - +4666.8 / +14.4
     - +4748.6 / +8.6
   * - top closed
     - +21.5 / +23.5
     - +113.4 / +14.4
     - +155.2 / +6.7
     - +935.4 / +23.5
     - +991.6 / +14.4
     - +1023.7 / +6.7
   * - top recovered
     - +10.8 / +25.7
     - +111.5 / +15.2
     - +154.8 / +6.7
     - +880.8 / +25.7
     - +959.6 / +15.2
     - +1005.1 / +6.7

The recovered top's worst setup path at SS runs from ``u_row_stats.capture_sums[5]_reg`` into
``u_row_stats.u_merge.row_1[28]_reg`` (the max merge loop, kept in its flavours); its worst hold
at FF from ``u_p_output.g_entry[3].g_slice[2].slice_q[4]_reg`` into the scan input of
``u_p_output.write_pointer[1]_reg``. The path from ``score_valid`` that failed closure-8's
recovered top (-31.9 ps) is no longer the worst: fe514cb kept its cells in their flavours.

Clocks (sign-off's ``clocks``, func): port skew of ``clk`` 43.5 / 36.7 / 33.9 ps at SS / TT / FF
against 55.5 ps, at ``u_row_stats.capture_sums[175]_reg`` (539.9 ps at SS against the mean of
496.3 ps), 0 of 2,144 port registers over; ``reg_clk`` 2.0 ps; clock slew 51.1 ps at TT against
60 ps. The tile: port skew 25.0 ps, clock slew 15.5 ps.

Other checks of the top, closed and recovered: ``electrical`` passes (no slew, capacitance or
fanout miss at any corner); ``ir`` 2.20% closed and 2.19% recovered at the worst rail (VSS; VDD
2.12%, at ``u_row_stats.g_bank[0]``'s register file) against 2.7%, the tile 0.084% against 0.3%;
``routing``, ``lvs`` (the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck),
``drc`` (the deck on 194 of the die's 968 windows, as sign-off samples a top; 89,061 markers in the
18 rules that stock blocks break too, not judged), ``goals`` (die area 95,659 um2 against 95,660;
the tile's 3,956.4 against 3,957), ``power`` (180.5 mW closed, 179.3 mW recovered, on the
random-score workload at TT), and the function checks (bench, mutants, coverage, equivalence,
gate-level simulation) pass. ``frozen`` of the recovered levels: 0 cells added, removed or moved,
0 nets rerouted, logic, placement, pins and outline unchanged; 14,201 cells resized in the tile
and 32,582 in the top, each a swap of Vt flavour.

Flat timing (``make flat-timing``, ``make flat-timing-recovered``, ``runs/reports/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Levels
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - closed
     - setup +21.5 ps, hold +23.5 ps
     - setup +151.1 ps, hold +6.7 ps
     - setup +941.1 ps, hold +26.2 ps
     - setup +1023.7 ps, hold +10.3 ps
   * - recovered
     - setup +10.1 ps, hold +25.7 ps
     - setup +152.0 ps, hold +6.7 ps
     - setup +880.8 ps, hold +35.2 ps
     - setup +1005.1 ps, hold +12.0 ps

Every figure passes, in both modes at SS and FF, closed and recovered. The runs without the
tile's sign-off run fail, as they must.

Scan shift (``make scan-shift``, ``make scan-shift-recovered``): all 9 chains of the top and the
tile's chain pass on the closed and on the recovered netlists; the tile chain with one flop
skipped fails, as it must.

Recovery
========

``make tile-recover`` and ``make top-recover`` swap Vt flavours on the closed, routed databases
(``runs/leakage-recovery.rst`` describes the script). Their summary lines:

- Tile: 14,201 swaps; it stopped where 734 cells have SS slack under their loss plus the 10 ps
  margin (median slack 17.1 ps, median loss 15.5 ps).
- Top, on the recovered tile's views: the clock cells (2,186 on clock nets, 562 dummy loads), the
  max merge loop (1,456 cells), the broadcast to the tiles (154), the ``p_ready`` path (152) and
  the score port's control and ``stat_ready`` paths (301) kept in their flavours, 6,985 cells in
  all, and 128 more on the clock paths of the ``p_ready`` gates and registers; 32,582 swaps (LVT
  to RVT 32,524, SLVT to LVT 25, SLVT to RVT 33), 435 taken back on the way; it stopped where 348
  cells have SS slack under their loss plus the 10 ps margin (median slack 18.4 ps, median loss
  19.3 ps). The script's view after: setup +10.8 ps at SS, hold -3.3 ps at FF (sign-off reads
  +6.7 ps at FF).

Vt mix (``make vt-mix``, cells without fillers, taps and decaps):

.. list-table::
   :header-rows: 1

   * - Level
     - closed
     - recovered
   * - ``smx_tile``, 19,679 cells
     - SLVT 0.2%, LVT 99.4%, RVT 0.5% (reported, not judged)
     - SLVT 0.1%, LVT 27.2%, RVT 72.6%
   * - ``spadefish_smx``, 44,046 cells
     - SLVT 0.9%, LVT 97.2%, RVT 1.9% (reported, not judged)
     - SLVT 0.8%, LVT 23.4%, RVT 75.8%

Both recovered levels are inside the mix (SLVT at most 32%, RVT at least 30%).

TT leakage (``make leakage``, Liberty state average; the timer's figure in brackets):

.. list-table::
   :header-rows: 1

   * - Part
     - closed
     - recovered
   * - one ``smx_tile``
     - 0.03026 mW (0.02223)
     - 0.01430 mW (0.00985)
   * - the top's own cells
     - 0.07816 mW (0.06128)
     - 0.04027 mW (0.03356)
   * - the top with its 16 SRAM and 2 register-file models
     - 2.39835 mW
     - 2.36047 mW
   * - the block (eight tiles and the top)
     - 2.640 mW
     - 2.475 mW

The top's own cells are the sums of its LVT, SLVT and RVT rows in ``own_checks.txt``; the block
adds eight times the tile's figure to the top's.

Hand-off views
==============

``make handoff`` wrote the recovered top's GDS, LEF, SS and FF Liberty (each corner in a session of
its own, from the functional constraints without port drivers), netlist, SPEF and both modes'
SDC into ``build/handoff``. The LEF and the two Liberty views of this run are the ones committed
in ``handoff/`` and listed under ``[[rebuilt]]``; ``runs/release-1.0.rst`` records the GDS and the
release runs on this build.
