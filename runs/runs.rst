====
Runs
====

Each row is one run of the flow that decided something. Setup figures are the worst slack at the
slow corner in ``func``, hold the worst at the fast corner. Placement figures use placement
parasitics and ideal clocks, routed figures come from the sign-off command's own extraction.
Areas are cell area over die area. Figures marked (flow) are the flow's own after the tree's repair
(the flow's constraints, placement parasitics); figures marked (script) are those of the routed
database's own extraction in ``eco.tcl`` or ``vt_recover.tcl``, with the flow's constraints.
Trials ran in scratch build folders on the databases of run signoff-1, or of the run they name.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 10 12 10 9 7 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-place-1
     - smx_tile
     - detailed placement
     - +119.6
     - 0
     - -3.6 (ideal clock)
     - n/a
     - n/a
     - 2,182 synthesized, die 3,956
   * - tile-route-1
     - smx_tile
     - GDS, sign-off FAIL (structure, electrical, record)
     - +41.9
     - 0
     - +8.4
     - 0
     - 0
     - 2,505 / 3,956
   * - tile-route-2
     - smx_tile
     - GDS, sign-off OPEN (record)
     - +54.1
     - 0
     - +8.4
     - 0
     - 0
     - 2,517 / 3,956
   * - top-place-1
     - spadefish_smx
     - detailed placement
     - -27.8
     - -26,165
     - -7.0 (ideal clock)
     - n/a
     - n/a
     - not recorded
   * - top-place-3
     - spadefish_smx
     - detailed placement
     - -110.6
     - -42,448
     - +2.2 (ideal clock)
     - n/a
     - n/a
     - 218.7 x 437.4 um die
   * - top-place-4
     - spadefish_smx
     - detailed placement
     - -0.96
     - -1.42
     - +1.8 (ideal clock)
     - n/a
     - n/a
     - 60,066 / 95,659 (macros included)
   * - tile-route-3 (signoff-1)
     - smx_tile
     - GDS, sign-off PASS
     - +54.1
     - 0
     - +8.4
     - 0
     - 0
     - 2,517 / 3,956
   * - top-cts-2 (signoff-1)
     - spadefish_smx
     - clock tree
     - -156.5 (probe)
     - -363 (probe)
     - +10.5 (probe)
     - n/a
     - n/a
     - 8,309 hold buffers (counted; the log line said 4,278)
   * - top-route-1 (signoff-1)
     - spadefish_smx
     - GDS, sign-off FAIL (slack, clocks, electrical, ir)
     - -56.3
     - -166
     - -17.0
     - 0
     - 0
     - 6,307 cells, 54,685 macros / 95,659
   * - tile-route-4 (signoff-2)
     - smx_tile
     - GDS, sign-off PASS
     - +54.1
     - 0
     - +8.4
     - 0
     - 0
     - 2,517 / 3,956
   * - top-cts-7 (signoff-2)
     - spadefish_smx
     - clock tree
     - -193.5 (flow)
     - -1,696 (flow)
     - +7.8 (flow)
     - n/a
     - n/a
     - 8,189 hold buffers (counted)
   * - top-route-2 (signoff-2)
     - spadefish_smx
     - GDS, sign-off OPEN (ir, slack, clocks, electrical)
     - -51.3 (recovery -94.2)
     - -236
     - -5.5
     - 0
     - 0
     - 6,323 cells, 54,685 macros / 95,659
   * - top-cts-6 (trial, baseline)
     - spadefish_smx
     - clock tree
     - -178.3 (flow)
     - -6,500 (flow)
     - +5.8 (flow)
     - n/a
     - n/a
     - 8,298 hold buffers
   * - top-cts-3 (trial)
     - spadefish_smx
     - clock tree
     - -179.7 (flow)
     - -5,438 (flow)
     - -59.7 (flow)
     - n/a
     - n/a
     - 11,458 hold buffers
   * - top-cts-4 (trial)
     - spadefish_smx
     - clock tree
     - -177.8 (flow)
     - -6,493 (flow)
     - -60.2 (flow)
     - n/a
     - n/a
     - 10,736 hold buffers
   * - top-cts-5 (trial)
     - spadefish_smx
     - clock tree
     - -186.4 (flow)
     - -1,220 (flow)
     - +3.8 (flow)
     - n/a
     - n/a
     - 8,402 hold buffers
   * - top-eco-1 (trial)
     - spadefish_smx
     - ECO, stopped in detailed routing
     - -529.6 (script, before)
     - n/a
     - -25.2 (script, before)
     - n/a
     - 438,354 at 40% of the first pass
     - 4,517 hold and 161 slew buffers
   * - vt-tile-1 (trial)
     - smx_tile
     - Vt swap on the routed database
     - +25.6 (script)
     - 0 (script)
     - +12.7 (script)
     - n/a
     - n/a
     - RVT 68.9% of 19,679 cells
   * - vt-top-1 (trial)
     - spadefish_smx
     - Vt swap on the routed database
     - -529.7 (script)
     - n/a
     - -21.0 (script)
     - n/a
     - n/a
     - RVT 88.9% of 42,064 cells

   * - top-cts-8 (trial)
     - spadefish_smx
     - clock tree, spine and balance
     - -51.6 (flow, ``p_ready``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,947 hold buffers
   * - top-cts-10 (trial)
     - spadefish_smx
     - clock tree, ``p_ready`` gates at the target
     - -8.7 (flow)
     - n/a
     - +7.6 (flow)
     - n/a
     - n/a
     - 7,722 hold buffers
   * - tile-route-5 (closure-1)
     - smx_tile
     - GDS, sign-off PASS
     - +54.1
     - 0
     - +8.4
     - 0
     - 0
     - 2,517 / 3,956
   * - top-cts-11 (closure-1)
     - spadefish_smx
     - clock tree
     - -20.6 (flow, ``scan_out[4]``)
     - -33.2 (flow)
     - +9.3 (flow)
     - n/a
     - n/a
     - 8,097 hold buffers (counted)
   * - top-route-3 (closure-1)
     - spadefish_smx
     - GDS, sign-off FAIL (ir: a stale pending row; open slack, clocks, electrical)
     - -7.3 (``p_ready``)
     - -15.4
     - met (+0.4)
     - 0
     - 0
     - 6,475 cells, 95,659 die
   * - top-cts-9 (trial)
     - spadefish_smx
     - clock tree, median target, LVT ICGx2 gates 60 ps ahead
     - -17.8 (flow)
     - -19.2 (flow)
     - +8.6 (flow)
     - n/a
     - n/a
     - 6,640 hold buffers (counted)
   * - top-cts-12 (trial, closure-1's placement)
     - spadefish_smx
     - clock tree, then global route; detailed routing stopped
     - -10.9 (flow, ``scan_out[4]``); bank gates -27.9 at global route (flow, with its 25 ps margin)
     - -17.2 (flow)
     - +8.8 (flow)
     - 0 at global route
     - n/a
     - 6,728 hold buffers (counted)
   * - top-cts-13 and route (closure-2)
     - spadefish_smx
     - GDS, sign-off OPEN (slack)
     - +8.3
     - 0
     - -0.6 (1 endpoint)
     - 0
     - 0
     - 6,349 cells, 95,659 die
   * - vt-top-2 (trial, closure-1's top)
     - spadefish_smx
     - leakage recovery, stopped (the top was not closed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no database written
   * - vt-tile-2 (trial, closure-1's tile)
     - smx_tile
     - leakage recovery on the routed database
     - +0.1 (script)
     - 0 (script)
     - +8.6 (script)
     - n/a
     - n/a
     - RVT 72.4% of 19,679 cells
   * - top-eco-6 (trial, closure-2's top)
     - spadefish_smx
     - routed ECO with the clock round, sign-off ``--only timing``
     - +10.5 (sign-off)
     - 0
     - -0.6 (sign-off, FF)
     - n/a
     - n/a
     - flat timing: setup +5.4 at SS, hold -10.0 at FF
   * - vt-tile-3 (trial, closure-1's tile)
     - smx_tile
     - recovery, finish, sign-off and ``--release``
     - +10.2 (sign-off)
     - 0
     - +8.6 (sign-off)
     - n/a
     - clean
     - SIGNOFF PASS; RVT 72.6% of 19,679 cells
   * - vt-top-3, vt-top-4 (trials, top-eco-6's top)
     - spadefish_smx
     - recovery stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no database written
   * - vt-top-5 (trial, top-eco-6's top)
     - spadefish_smx
     - recovery, finish, sign-off, own checks, hand-off views
     - +10.9 (sign-off)
     - 0
     - -0.5 (sign-off, FF)
     - n/a
     - clean
     - SIGNOFF FAIL (slack); RVT 75.0% of 42,359 cells
   * - closure-3 (clean run, stopped)
     - both
     - tile SIGNOFF PASS; top to the routed ECO, stopped in its hold round
     - tile +54.1 (sign-off); top -25.8 at global routing (flow, with its margins)
     - n/a
     - tile +8.4 (sign-off)
     - 0
     - 0 router violations
     - top: 8,182 hold buffers at the tree, 1,223 after global routing
   * - closure-4 (clean run)
     - both
     - tile SIGNOFF PASS, closed and recovered; top to GDS, SIGNOFF FAIL (slack, clocks,
       electrical); the later steps not read (machine replaced)
     - tile +54.1 (sign-off); top +25.0 after the ECO (flow), met in sign-off
     - 0
     - tile +8.4 (sign-off); top -1.6 (sign-off, FF, ``p_ready`` into the meta gate)
     - 0
     - 0 router violations
     - top: port skew 67.2 ps at SS against 55.5; flat hold -0.1 (func, FF), -2.3 (shift, SS)
   * - closure-5 (trial)
     - spadefish_smx
     - GDS on a placement of the same inputs as closure-4, tree at c4c814e; sign-off of slack,
       clocks and electrical only: clocks PASS, slack and electrical FAIL
     - +5.9 (sign-off)
     - 0
     - -3.7 (sign-off, FF, ``score_data[1015]``)
     - 0
     - 0 router violations
     - port skew 45.1 ps at SS routed (flow's report)
   * - closure-6 (clean run)
     - both
     - tile SIGNOFF PASS, closed and recovered; top SIGNOFF FAIL closed and recovered (slack,
       electrical); scan shift, Vt mix, leakage and hand-off views pass; flat timing fails
     - tile +54.1 (sign-off); top -20.4 (sign-off, SS, ``stat_ready`` into a skid gate)
     - top -51.4 (sign-off, 4 endpoints)
     - tile +8.4 (sign-off); top met at every corner (sign-off); flat -0.5 (func, FF)
     - 0
     - 0 router violations; the routed ECO's edits stopped on DRT-1231, swaps kept
     - one slew, 330.3 ps on ``_35656_/D``; clocks PASS (port skew 49.7 ps at SS in the flow's
       report); recovered RVT 72.6% (tile), 77.3% (top)
   * - eco-route-all (trial, closure-7's ECO)
     - spadefish_smx
     - the ECO's edit routed with every signal net again from its guides; sign-off of slack,
       clocks, electrical, routing and LVS: electrical, routing and LVS PASS
     - +24.3 (sign-off)
     - 0
     - -1.4 (sign-off, FF, ``p_ready``, closure-7's)
     - 0
     - 0 router violations (45,093 nets)
     - port skew 56.2 ps at SS (sign-off), closure-7's tree
   * - closure-8 (clean run)
     - both
     - tile SIGNOFF PASS, closed and recovered; top SIGNOFF FAIL, closed (clocks) and recovered
       (slack, clocks); flat timing of the closed levels, scan shift, Vt mix, leakage and hand-off
       views pass
     - tile +54.1 (sign-off); top +21.5 (sign-off); recovered top -31.9 (``score_valid``)
     - 0 closed; recovered -62.6 (7 endpoints)
     - tile +8.4; top +6.7 (sign-off, FF); flat +6.7 (func, FF)
     - 0
     - 0 router violations; the ECO routed every signal net (45,934)
     - port skew 59.4 ps at SS at ``u_row_stats.capture_sums[175]_reg``; no slew miss;
       recovered RVT 72.6% (tile), 76.3% (top)
   * - closure-9 (clean run)
     - both
     - SIGNOFF PASS at both levels, closed and recovered; flat timing, scan shift, Vt mix,
       leakage and hand-off views pass; ``--release`` passes on both recovered levels
       (release-1.0)
     - tile +54.1, recovered +10.2; top +21.5, recovered +10.8 (sign-off, SS)
     - 0
     - tile +8.4, recovered +8.6; top +6.7 closed and recovered (sign-off, FF); flat +6.7 (func,
       FF)
     - 0
     - 0 router violations; the ECO routed every signal net (45,934)
     - port skew 43.5 ps at SS; no slew miss; recovered RVT 72.6% (tile), 75.8% (top)

   * - closure-10 (stage by stage)
     - both
     - SIGNOFF PASS at both levels, closed and recovered; flat timing, scan shift, Vt mix and
       leakage pass; ``--release`` passes on both recovered levels
     - tile +54.1, recovered +10.2; top +34.4, recovered +10.0 (sign-off, SS)
     - 0
     - tile +8.4, recovered +8.6; top +3.3 closed and recovered (sign-off, FF); flat +3.3 (func,
       FF)
     - 0
     - 0 router violations; 96 drivers resized after global routing; the ECO routed no net
     - port skew 40.3 ps at SS; no slew miss; recovered RVT 72.6% (tile), 75.8% (top)
   * - closure-11 (clean run, release 1.0.1)
     - both
     - SIGNOFF PASS at both levels, closed and recovered; flat timing, scan shift, Vt mix,
       leakage and hand-off views pass; ``--release`` passes on both recovered levels
     - tile +54.1, recovered +10.2; top +34.4, recovered +10.0 (sign-off, SS)
     - 0
     - tile +8.4, recovered +8.6; top +3.3 closed and recovered (sign-off, FF); flat +3.3 (func,
       FF)
     - 0
     - 0 router violations; 96 drivers resized after global routing; the ECO routed no net
     - port skew 40.3 ps at SS; no slew miss; recovered RVT 72.6% (tile), 75.8% (top)
   * - closure-12 (clean run on a loaded machine, release 1.0.1)
     - both
     - SIGNOFF PASS at both levels, closed and recovered; flat timing, scan shift, Vt mix,
       leakage and hand-off views pass; the same figures, check items and sign-off inputs as
       closure-11 (``make compare-runs``)
     - tile +54.1, recovered +10.2; top +34.4, recovered +10.0 (sign-off, SS)
     - 0
     - tile +8.4, recovered +8.6; top +3.3 closed and recovered (sign-off, FF); flat +3.3 (func,
       FF)
     - 0
     - 0 router violations; 96 drivers resized after global routing; the ECO routed no net
     - port skew 40.3 ps at SS; no slew miss; recovered RVT 72.6% (tile), 75.8% (top)

   * - eco11-1 (release 1.1's ECO, first form)
     - spadefish_smx
     - routed and finished; ``frozen`` and ``equiv`` only
     - -43.3 (flow report, SS)
     - n/a
     - n/a
     - 0
     - 0 router violations; 595 nets rerouted, 224 of them clock roots rewritten
     - 179 cells added, 35 removed
   * - eco11-3 (freed taps, gates moved toward them)
     - spadefish_smx
     - routed; timing stage failed
     - -199.5 after swaps (script)
     - n/a
     - +3.3 (script, FF)
     - 0
     - 0 router violations; 225 held nets restored
     - n/a
   * - eco11-4 (tap buffers)
     - spadefish_smx
     - GDS, sign-off FAIL (electrical: 29 slew pins at SS on new nets)
     - +6.5 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router violations; 385 nets rerouted, 44 neighbours
     - 194 cells added, 35 removed
   * - eco11-5 (repair of the new nets)
     - spadefish_smx
     - finished; final gate failed (supply pins on no supply net)
     - +2.8 (script, SS)
     - n/a
     - +2.4 (script, FF)
     - 0
     - 0 router violations
     - n/a
   * - eco11-6 (release 1.1)
     - spadefish_smx
     - SIGNOFF PASS, ``--release``; flat timing, scan shift, Vt mix and leakage pass
     - +3.2 (sign-off, SS); flat +5.0
     - 0
     - +2.4 (sign-off, FF); flat +2.4
     - 0
     - 0 router violations; 420 nets rerouted, 45 neighbours; 306 + 34 nets routed in 16 min 38 s
     - 228 cells added, 35 removed; RVT 75.9%; cell area 6,559 um2
   * - closure-13 (clean run of fc7590a, releases 1.0.1 and 1.1)
     - both
     - every step of ``make signoff`` passed: 1.0.1 SIGNOFF PASS at both levels, closed and
       recovered, and 1.1 SIGNOFF PASS, with the figures of closure-11 and eco11-6
     - top +34.4, recovered +10.0, 1.1 +3.2 (sign-off, SS)
     - 0
     - +3.3, recovered +3.3, 1.1 +2.4 (sign-off, FF)
     - 0
     - 0 router violations; 1.1's 340 nets routed in 17 min 5 s
     - 3 h 36 min from an empty build folder
   * - signoff-3 (release 1.1.1)
     - spadefish_smx
     - SIGNOFF PASS, ``--release``, with ``scan_en`` timed in shift; floorplan and scan check,
       four-state reset, counter wrap and flat timing pass
     - +3.2 (sign-off, SS); shift +874.2
     - 0
     - +2.4 (sign-off, FF), both modes
     - 0
     - layout of 1.1, unchanged
     - shift port skew 51.4 ps; ``rebuilt`` 5 of 5
   * - closure-14 (clean run of 25e13ce, release 1.1.1)
     - both
     - every step of ``make signoff`` passed, then ``--release`` on 1.1.1: SIGNOFF PASS at both
       levels of 1.0.1, closed and recovered, under 1.1.1's shift constraints, and 1.1.1 SIGNOFF
       PASS with ``runs/signoff.csv`` unchanged
     - top +34.4, recovered +10.0, 1.1.1 +3.2 (sign-off, SS)
     - 0
     - +3.3, recovered +3.3, 1.1.1 +2.4 (sign-off, FF)
     - 0
     - 0 router violations; 1.1's 340 nets, passes as closure-13
     - 3 h 19 min from an empty build folder; views and pictures byte for byte the committed ones

Records
=======

- ``smx_tile-route.rst``: the tile from placement to sign-off, with the two fixes after the
  first run (the unbuffered scan tail port and the constant sign bits of P).
- ``spadefish_smx-place.rst``: the top's floorplan and placement, the ``scan_en`` paths that
  kept it from the placed timing target, and the placement that meets it.
- ``spadefish_smx-cts.rst``: the top's clock tree trials, top-cts-1 to top-cts-13.
- ``spadefish_smx-eco.rst``: the trials of the hold and slew ECO on the routed top (top-eco-1 to
  top-eco-6).
- ``leakage-recovery.rst``: the Vt swap on the routed databases of both levels (vt-tile-1,
  vt-top-1, vt-tile-2, vt-top-2, vt-tile-3, vt-top-3 to vt-top-5), and the recovered levels
  through sign-off.
- ``release-1.1.1.rst``: release 1.1.1 (25e13ce), run closure-13, the clean ``make signoff`` of
  both releases, run signoff-3, the changed steps of 1.1.1 on its build, and run closure-14, the
  clean ``make signoff`` of 25e13ce itself.
- ``release-1.1.rst``: release 1.1 (a863894), built by run eco11-6, its sign-off, own checks and
  ``--release`` run.
- ``eco-1.1.rst``: the ECO of release 1.1: the probes of the routing of touched nets (resize1,
  ndr1, guides1) and the fix, the patch, and runs eco11-1 to eco11-6.
- ``release-1.0.1.rst``: release 1.0.1 and the runs that built it, closure-11 and closure-12: two
  clean ``make signoff`` runs of 295a5bb, the second on a loaded machine, with every step passed
  and the same figures (``make compare-runs``), the ``--release`` runs of both recovered levels,
  and the probe of the ECO's routing of touched nets.
- ``closure-10.rst``: run closure-10, the design of release 1.0.1 built stage by stage: why the
  slew behind ``place11096`` missed, the long-wire resize after global routing, a routed ECO with
  no edit, both levels signed off closed and recovered, and the fallbacks taken out of the flow.
- ``release-1.0.rst``: release 1.0, the ``--release`` runs of both recovered levels on run
  closure-9's build, the committed hand-off views and the GDS's summary.
- ``closure-9.rst``: run closure-9, a clean ``make signoff`` of fb7d9bf that signed off both
  levels, closed and recovered, with flat timing, the scan shift, the Vt mix and leakage passing.
- ``closure-8.rst``: run closure-8, a clean ``make signoff`` of 08e6856 that signed off the tile,
  closed and recovered, met setup, hold and slew in the top's sign-off and in flat timing, and
  failed the top on port skew alone (recovered: also setup from ``score_valid``); with trial
  eco-route-all, the ECO's full routing on closure-7's top, and trial closure-8b, the ECO's port
  skew round and the recovery's kept input paths on closure-8's routed top.
- ``closure-6.rst``: run closure-6, a clean ``make signoff`` of e7315e1 that signed off the tile,
  closed and recovered, passed the top's clocks and hold, and failed the top on one setup path
  from ``stat_ready`` and the slew behind ``place11096``; with trial closure-7, the top from its
  placement with the fixes of aa8187b.
- ``closure-5.rst``: trial closure-5, the top's tree with the round on the port registers, on a
  placement rebuilt from the same inputs as closure-4's, routed, with a partial sign-off.
- ``closure-4.rst``: run closure-4, a clean ``make signoff`` of dc0b2bc that signed off the tile,
  closed and recovered, and failed the closed top's sign-off on port skew, one hold path on
  ``p_ready`` and one slew; its build folder was lost with the machine before its last steps.
- ``closure-3.rst``: run closure-3, a clean ``make signoff`` stopped in the top's routed ECO,
  with the cost of the tile-output hold margin that led to the derate in the flow's constraints.
- ``closure-2.rst``: run closure-2, the second closure pass: the top from its clock tree on, on
  closure-1's placement, with its sign-off and the project's own checks.
- ``closure-1.rst``: run closure-1, the first closure pass from one ``make signoff`` in a clean
  checkout, with the fixes C1 to C8 and what each gained.
- ``signoff-2.rst``: run signoff-2, the second complete pass, from one ``make signoff`` in a clean
  checkout, with the changes since signoff-1 and what they gained.
- ``spadefish_smx-route.rst``: run signoff-1, the first pass of both levels to GDS and a complete
  sign-off run, with its two stops, its failures and the rerun after the fixes.
- ``reports/``: excerpts of the last clean run's clock and timing reports at both levels (run
  closure-11, each file's first line naming its run), its sign-off verdict lines and the project's
  own checks, written by ``scripts/report_excerpts.sh``, and the
  verdict lines of signoff-1's rerun; each file's first line names the report and run it comes
  from.
