==============================
Leakage recovery by Vt swap, 1
==============================

``flow/common/vt_recover.tcl`` swaps LVT cells to their RVT twins by setup slack on the routed
database, in rounds at 200, 120 and 80 ps, and puts back every cell of a round whose slack then
falls below 25 ps, or below its own slack where that was lower (``VT_SETTINGS`` in
``flow/common/orfs.mk``). It leaves alone the cells that drive a clock net, the cells without an
output, and XOR, XNOR and half adders, whose RVT fast view lacks arcs of the slow one (the timer's
STA-1111 warnings when both corners load). Both trials ran on the routed databases of run
signoff-1 (``5_3_fillcell.odb``), copied to scratch build folders: ``make tile-recover`` and
``make top-recover``, 4 threads. Slacks are the script's own, from its extraction of the routed
wires with the flow's constraints; the mix and leakage are those of ``scripts/vt_mix.tcl`` and
``scripts/leakage.tcl`` on the database before and after.

vt-tile-1
=========

2 min 36 s. The script's lines::

    VT before slow setup 54.8 ps, hold 21.8 ps
    VT before fast setup 182.8 ps, hold 8.4 ps
    VT candidates: 16704
    VT threshold 200 ps, pass 1: 12949 swapped, 771 back
    VT threshold 120 ps, pass 1: 2227 swapped, 1031 back
    VT threshold 80 ps, pass 1: 1921 swapped, 1825 back
    VT after slow setup 25.6 ps, hold 34.4 ps
    VT after fast setup 176.1 ps, hold 12.7 ps

Sign-off read setup +54.1 ps and hold +8.4 ps on the same layout, so the script's figures before
the swap are within 0.7 ps of the command's. A second run gave the same lines, and the flow's gate
passed on the result.

.. list-table::
   :header-rows: 1

   * - smx_tile
     - before
     - after
   * - SLVT, LVT, RVT share of 19,679 cells
     - 0.2%, 99.4%, 0.5%
     - 0.2%, 30.9%, 68.9%
   * - TT leakage, Liberty state average (timer)
     - 0.0303 mW (0.0222)
     - 0.0151 mW (0.0104)
   * - worst setup at SS, hold at FF
     - +54.8 ps, +8.4 ps
     - +25.6 ps, +12.7 ps

vt-top-1
========

5 min 27 s, on the top with the tile views of signoff-1 (all LVT). The script's lines::

    VT before slow setup -529.6 ps, hold -5.4 ps
    VT before fast setup -23.6 ps, hold -25.2 ps
    VT candidates: 39369
    VT threshold 200 ps, pass 1: 34091 swapped, 95 back
    VT threshold 120 ps, pass 1: 3196 swapped, 319 back
    VT threshold 80 ps, pass 1: 1022 swapped, 603 back
    VT after slow setup -529.7 ps, hold 18.5 ps
    VT after fast setup -24.1 ps, hold -21.0 ps

The worst setup is the ``rst_n`` path into the ``reg_clk`` reset synchronizer, which no swap
touched; the worst setup at FF moved by 0.5 ps, so a path with no swapped cell changed through a
neighbour's input capacitance, which the script's check does not see.

.. list-table::
   :header-rows: 1

   * - spadefish_smx
     - before
     - after
   * - SLVT, LVT, RVT share of 42,064 cells
     - 1.0%, 98.7%, 0.3%
     - 1.0%, 10.1%, 88.9%
   * - TT leakage of the top's own cells, Liberty state average (timer)
     - 0.0759 mW (0.0597)
     - 0.0305 mW (0.0228)
   * - TT leakage with the SRAM and register-file models
     - 2.396 mW
     - 2.350 mW

The SRAM and register-file models hold 97% of the top's own leakage and have no other flavour, so
the top's total falls by 2% only.

Decision
--------

The swap goes into both levels' flows after the fill of the routed database (``tile_route`` and
``top_route``), so that the tile's views carry its RVT cells and the top is timed against them.
No full pass has run with it yet: the figures of run signoff-2 are from before recovery.

vt-tile-2
=========

The script rewritten: candidates are ranked by TT leakage gained (the Liberty's state average,
since the kit's TT views have no ``cell_leakage_power``) per ps of SS setup slack lost with the 5%
derate, the loss measured with every candidate swapped at once, and swapped in 8 rounds down the
ranking (``VT_ROUNDS``). SLVT cells step to LVT and then to RVT. A round puts back the
worst-ranked half of the cells whose slack fell under the repair's setup margin (0 ps, from
``SETUP_SLACK_MARGIN``) until none is left, then every swapped cell near a setup endpoint at SS, a
hold endpoint at either corner under the 10 ps hold margin, or a slew, that is new or worse than
before. It keeps in their flavours the clock cells and the tree's dummy loads, XOR, XNOR and half
adders, the running-sum loop, the max broadcast into the tile and on to the lanes, the cells that
load their nets, and the registers on the clock path of the port budgets' reference pin.

It ran on run closure-1's tile database (commit c22a9bc), ``5_route.odb`` copied to the build
folder: ``make tile-recover ORFS_CORES=2``, 4 min 41 s. The script's lines::

    VT clock cells kept: 465 drive a clock net, 136 dummy loads
    VT running-sum loop: 642 cells, 2128 on its nets, kept in their flavours
    VT max broadcast into the tile: 102 cells, 248 on its nets, kept in their flavours
    VT max broadcast to the lanes: 535 cells, 1574 on its nets, kept in their flavours
    VT misses before: 0 setup, 49 hold, 0 slew
    VT step 1: 15338 candidates
    VT swaps: 14159 (L to R 14156, SL to R 2, SL to L 1), 565 taken back on the way
    VT LVT cells left: 482 clock cells, 2479 XOR, XNOR or HA, 1261 on the critical structures,
      0 without a slower twin that leaks less, 615 short of SS slack, 565 taken back
    VT stopped: 615 cells have SS slack under their loss plus the 0 ps margin (median slack
      6.5 ps, 90th percentile 15.4 ps, median loss 15.8 ps)

.. list-table::
   :header-rows: 1

   * - smx_tile
     - before
     - after
   * - SLVT, LVT, RVT share of 19,679 cells
     - 0.2%, 99.4%, 0.5%
     - 0.1%, 27.5%, 72.4%
   * - TT leakage, Liberty state average (timer)
     - 0.03026 mW (0.02223)
     - 0.01428 mW (0.00984)
   * - worst setup at SS, hold at FF
     - +54.8 ps, +8.4 ps
     - +0.1 ps, +8.6 ps
   * - endpoints under 10 ps: setup at SS, hold at either corner
     - 0, 49
     - 48, 6

A second session on ``5_5_vt.odb`` gave the same slacks, ``scripts/vt_mix.tcl`` passed (before, RVT
failed at 0.5%), ``scripts/leakage.tcl`` gave the figures above, and the flow's gate passed in
both modes. The worst setup paths through the running-sum loop and to the lanes kept their 257.7
and 480.7 ps; the one from the ``bc_*`` ports went from 178.9 to 178.7 ps. In shift mode hold
went from 38.8 to 54.8 ps at FF. Cells, nets and special nets written out as DEF match those of
``5_route.odb`` but for the flavour of the 14,159 swapped cells. Sign-off did not run on it: with
0.1 ps left at SS, and the script within 0.7 ps of sign-off in vt-tile-1, it may miss.

OpenRCX reorders the wires it extracts, and a database written after it lost all 27,820 of the
detailed router's patch rectangles on this tile, so the script now puts its swaps onto a fresh
read of ``VT_IN``. vt-tile-1 and vt-top-1 wrote theirs after the extraction. The top's routed ECO
(``flow/spadefish_smx/eco.tcl``) did too and was changed in the same way (commit b2b702e).

``make tile-recover-fault`` hands the script a database that does not exist, which must fail::

    VT FAIL no database .../results/asap7/smx_tile/base/no_such.odb

Trial vt-top-2: the rewritten script on closure-1's top
========================================================

``make top-recover`` at commit 539d9ad (the script of 4589b87), in a clone whose build folder was
run closure-1's, on its routed top (``5_route.odb``) with the tile's unrecovered views. Of 33,958
candidates the first round swapped 4,244 and took 96 back, by cell slack and by endpoint; the
second round then found 28 new setup misses, ``u_p_output.read_pointer[2]_reg/D`` at worst, took
cells back for two more passes, and stopped with::

    VT FAIL new misses that no swapped cell explains: {setup u_p_output.read_pointer[2]_reg/D} {setup u_p_output.g_bank[4].u_gate.u_icg/ENA} {setup u_p_output.g_bank[0].u_gate.u_icg/ENA}

closure-1's top was not closed: these ``p_ready`` endpoints read -7.3 ps in its sign-off and sit
under the script's margin before any swap, so the script's rule that every new miss be explained
by a swap cannot hold there. The recovery starts from a closed top, as planned; this trial only
shows that the script refuses an open one rather than writing a database. No database was
written.

vt-tile-3: the recovered tile to sign-off
=========================================

The script of vt-tile-2 with 10 ps of setup kept at SS (``VT_SETUP_MARGIN``, where vt-tile-2 kept
the repair's 0 ps and ended at +0.1 ps), its summary slack taken from the path search
(``worst_path_slack``), and the new ``make tile-recover``: the swap, then the swapped database
finished in the flow variant ``recovered`` (fill, final report, GDS), the flow's gates in both
modes, and the three views, each corner in a session of its own. It ran on run closure-1's tile
(``5_route.odb``, the same inputs as the tile of every later run), copied to a scratch build
folder, at the working tree of commit 7193733, ``make tile-recover ORFS_CORES=2``: 11 minutes, of
which the swap took 208 s. The script's lines::

    VT margins: setup 10 ps at SS, hold 10 ps
    VT misses before: 0 setup, 49 hold, 0 slew
    VT step 1: 15338 candidates
    VT after slow setup 10.2 ps, hold 26.6 ps
    VT after fast setup 167.6 ps, hold 8.6 ps
    VT after: 19679 cells, SLVT 0.1%, LVT 27.2%, RVT 72.6%, TT leakage 0.01430 mW
    VT swaps: 14201 (L to R 14198, SL to R 2, SL to L 1), 404 taken back on the way
    VT LVT cells left: 482 clock cells, 2479 XOR, XNOR or HA, 1261 on the critical structures,
      0 without a slower twin that leaks less, 734 short of SS slack, 404 taken back
    VT stopped: 734 cells have SS slack under their loss plus the 10 ps margin (median slack
      17.1 ps, 90th percentile 28.0 ps, median loss 15.5 ps)

What stopped further swaps: of the 5,360 LVT cells left, 2,479 are XOR, XNOR and half adders,
whose RVT fast views lack arcs, 1,261 sit on the running-sum loop and the max broadcast, 482
drive clock nets, and 734 would lose more SS slack than they have above the margin.

``make signoff-tile-recovered`` (``signoff/smx_tile.recovered.toml``, 6 threads, 16 minutes):
**SIGNOFF PASS**, 28 checks passed. ``frozen`` against the closed tile's ``6_final.odb``: logic,
placement, pins and outline unchanged; cells resized 14,201, moved 0, added 0, removed 0, nets
rerouted 0. ``signoff run signoff/smx_tile.recovered.toml --release`` on the same build (4
threads, 16 minutes): **SIGNOFF PASS**, 29 checks passed, the record among them; not applicable:
macros, antenna, rebuilt (no view of the tile is committed), levels, faults.

.. list-table::
   :header-rows: 1

   * - smx_tile, sign-off figures
     - closed (closure-1)
     - recovered (vt-tile-3)
   * - setup at SS, hold at FF
     - +54.1 ps, +8.4 ps
     - +10.2 ps, +8.6 ps
   * - power on the random-score workload (TT)
     - 2.925 mW
     - 2.844 mW
   * - static IR drop, VDD / VSS
     - 0.084% / 0.078%
     - 0.084% / 0.078%

The project's scripts on the recovered ``6_final.odb``: ``scripts/vt_mix.tcl`` passed (SLVT 0.1%,
LVT 27.2%, RVT 72.6% of 19,679 cells; before, RVT failed at 0.5%), and ``scripts/leakage.tcl``
gave 0.01430 mW at the Liberty's state average (0.00985 mW by the timer), against 0.03026 mW
(0.02223 mW) closed: 53% less. The LVT cells left hold 83.5% of it.

vt-top-3 to vt-top-5: the top on the recovered tile
===================================================

``make top-recover ORFS_CORES=2`` on the routed top of trial top-eco-6 (closure-2's top with the
ECO's clock round, ``5_route.odb``; sign-off read it OPEN at -0.6 ps of hold on one path), with
vt-tile-3's recovered tile views, in a scratch build folder at commit 7193733 plus the script's
changes below. The top reads the flow's constraints (``flow.sdc``), whose extra setup uncertainty
on ``p_ready``'s gates (25 ps) and hold uncertainty behind the tiles' outputs (15 ps) leave two
setup and 953 hold endpoints under the script's margins before any swap.

- vt-top-3 (the script of 7193733): round 7 of the first step stopped it with ``VT FAIL new misses
  that no swapped cell explains`` on the enables of banks 7, 3 and 0, as in vt-top-2. No
  database was written.
- vt-top-4: the cells that load the clock paths of ``p_ready``'s gates and registers kept their
  flavour as well (96 nets, 128 cells). Same stop, same endpoints.
- The path into bank 7's enable, read before and after swapping every other LVT cell that has an
  RVT twin (29,590 cells, a probe on the same database and parasitics), gained 0.28 ps, all in
  the data path: ``rebuffer11846`` from 27.48 to 27.77 ps and ``place8066`` from 20.02 to
  20.05 ps, with no swapped cell on the path or on its nets. The timer carries the worst slew of
  all of a cell's inputs to its output, so a slower driver on a side input of the OA21 that takes
  ``p_ready`` slows the stages after it.
- vt-top-5: the fanin of the other inputs of the ``p_ready`` structure is kept too (143 cells, 884
  on their nets, against 37 and 116). The script ran through (371 s)::

    VT before: 42359 cells, SLVT 0.9%, LVT 94.4%, RVT 4.6%, TT leakage 0.07525 mW
    VT before slow setup 2.5 ps, hold 9.3 ps
    VT before fast setup 109.5 ps, hold -15.6 ps
    VT after slow setup 2.5 ps, hold 9.4 ps
    VT after fast setup 109.5 ps, hold -15.5 ps
    VT after: 42359 cells, SLVT 0.8%, LVT 24.2%, RVT 75.0%, TT leakage 0.03999 mW
    VT swaps: 29848 (L to R 29790, SL to L 25, SL to R 33), 1709 taken back on the way
    VT LVT cells left: 2517 clock cells, 610 XOR, XNOR or HA, 5127 on the critical structures,
      0 without a slower twin that leaks less, 284 short of SS slack, 1703 taken back
    VT stopped: 292 cells have SS slack under their loss plus the 10 ps margin (median slack
      18.0 ps, 90th percentile 28.3 ps, median loss 16.1 ps)

  The slacks are the flow's, with its extra uncertainties; the worst of each did not move. The
  clock-path keeping of vt-top-4 stays in the script; this trial does not show that it is needed.

vt-top-5 to sign-off
--------------------

The recovered top of vt-top-5, finished in the variant ``recovered`` (21 minutes with the swap),
went through every step that ``make signoff`` now runs on the recovered levels, on the same
scratch build with vt-tile-3's recovered tile, at commit 897791c:

- ``make signoff-top-recovered`` (``signoff/spadefish_smx.recovered.toml``, 4 threads, 78
  minutes): SIGNOFF FAIL, 29 checks passed, failed: slack. The one miss is the hold path that
  closure-2's top already missed, now -0.5 ps at FF in both modes (``u_tile6/sum_out[11]`` into
  ``u_row_stats.capture_sums[185]_reg/D``); with the row for it gone from the pending list it is
  a failure, not an open item. ``frozen`` passed: logic, placement, pins and outline unchanged,
  29,848 cells resized, none moved, added or removed, no net rerouted. Setup +10.9 ps at SS,
  clocks, electrical, IR (2.12%), DRC and LVS passed.
- flat timing on the two recovered runs: func setup +4.4 ps at SS and hold -9.9 ps at FF, the
  same paths as closed; shift met at both corners.
- the scan shift passed through all 9 chains of the recovered top and the recovered tile's chain.
- Vt mix: tile SLVT 0.1%, RVT 72.6% of 19,679 cells; top SLVT 0.8%, RVT 75.0% of 42,359; both pass.
- TT leakage of the top with its macros, at the Liberty's state average: 2.3602 mW (2.3955 mW
  closed); its own cells 0.0400 mW (0.0753 mW closed), the SRAM and register-file models
  2.3202 mW.
- ``make handoff`` wrote the recovered top's GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC.

The database is closure-2's top, which is not closed, so none of this is the recovered design's
sign-off; it shows that the stage and its checks run through.
