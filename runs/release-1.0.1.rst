=============
Release 1.0.1
=============

Release 1.0.1 is commit 295a5bb (tag ``v1.0.1``). It replaces release 1.0 (``runs/release-1.0.rst``),
whose commit built another top on a slower machine. Two ``make signoff`` runs of 295a5bb, each
from a clean checkout into an empty build folder at the same thread counts, one of them with the
machine loaded beside it, ended "make signoff: every step passed" with the same figures at both
levels, closed and recovered (runs closure-11 and closure-12 below), and ``signoff run
--release`` passed on both recovered levels of closure-11's build.

Its design is the one that run closure-10 built stage by stage (``runs/closure-10.rst``): the same
RTL and function as release 1.0, the long wires behind weak drivers resized after global routing
(``grt_slew.tcl``), and a routed ECO by Vt swaps alone that routes no net. The hand-off LEF and
SS/FF Liberty committed in ``handoff/`` (0e75ddb, from closure-10's build) are byte for byte the
ones that both runs built, and ``[[rebuilt]]`` passes on them in every recovered top's sign-off.

What the release commit holds against release 1.0
=================================================

``git diff 17482fa 295a5bb`` changes, besides records:

- ``flow/spadefish_smx/grt_slew.tcl`` and the stage ``top_grt_slew`` after the flow's global
  routing (84fddd7), which resizes the drivers of long wires whose slew rises along the wire;
- the routed ECO's routing (``flow/spadefish_smx.mk``, ``eco.tcl``, ``eco_edits.tcl``,
  ``eco_route.tcl``; 84fddd7): no fallback; a failure, a routing miss or the guard time-out
  of four hours fails the stage; only the nets that the edits touch are routed again;
- ``scripts/hold_buffers.tcl``, ``scripts/hold_buffers.py`` and ``make hold-buffers`` (d724bf8,
  0e75ddb), ``scripts/net_probe.tcl`` (da0a273);
- the hand-off views of closure-10 in ``handoff/`` and its figures in ``runs/signoff.csv`` (0e75ddb).

The commits after 295a5bb add ``scripts/compare_runs.py`` with ``make compare-runs``, the probe of
the ECO's routing (``scripts/eco_route_probe.tcl``, ``make eco-route-probe``) and these records;
none of them is an input of ``make signoff``.

The two runs
============

Both runs ran on one machine with 15 cores (AMD EPYC, KVM) and 47 GB, at the thread counts that the
Makefiles pin (the flow's steps on 4, the tile's detailed routing on 12, the top's detailed
routing and ECO on 14, sign-off on 8 and 14), each from ``git clone`` of the repository and
``git checkout 295a5bb``, with ``build`` a link to an empty folder under ``/var/cache``:

- closure-11, "as usual": ``make signoff`` from 21:51:58 on 23 December 2026, alone on the
  machine until 23:21, when closure-12 started beside it; from 23:34 to 00:22 a probe of the ECO's
  routing (below) ran beside both on 6 threads. It ended at 00:41:37 (2 h 50 min).
- closure-12, "loaded": ``make signoff`` from 23:21:28, beside closure-11's detailed routing and
  later steps, the probe, the ``--release`` runs on closure-11's build (00:42 to 01:11), the trial
  of the ECO's routing (01:33 to 02:17, 14 threads, 23.6 GB) and three processes that each keep one
  core busy for the whole run (``sha256sum /dev/zero``); it ended at 02:34:32 (3 h 13 min).

.. list-table::
   :header-rows: 1

   * - Step
     - closure-11 (UTC)
     - closure-12 (UTC)
   * - tile, synthesis to views
     - 21:52 to 22:19
     - 23:21 to 00:02
   * - tile sign-off, recovery, recovered sign-off (beside the top's flow)
     - 22:19 to 22:33
     - 00:02 to 00:28
   * - top synthesis to placement
     - 22:19 to 22:29
     - 00:02 to 00:23
   * - top clock tree
     - 22:29 to 22:37
     - 00:23 to 00:35
   * - top global routing and repair, long-wire resize
     - 22:37 to 22:55
     - 00:35 to 00:55
   * - top detailed routing and fill
     - 22:55 to 23:31 (passes 12,272, 907, 383, 5, 0 violations)
     - 00:55 to 01:33 (passes 12,272, 907, 383, 5, 0 violations)
   * - top routed ECO (no edit, 0 nets routed)
     - 23:31 to 23:33
     - 01:33 to 01:35
   * - top finish and GDS
     - 23:33 to 23:39
     - 01:35 to 01:41
   * - closed top's sign-off, beside the recovery (to 23:58) and the hand-off views (to 00:07)
     - 23:39 to 00:15
     - 01:41 to 02:14 (recovery to 01:58, hand-off views to 02:07)
   * - recovered top's sign-off, with the closed levels' own checks beside it
     - 00:15 to 00:36
     - 02:14 to 02:30
   * - the recovered levels' own checks
     - 00:36 to 00:42
     - 02:30 to 02:35

Same figures
============

``make compare-runs`` (``scripts/compare_runs.py``) on the two build folders and outputs
(``runs/reports/release-1.0.1_compare_runs.txt``):
"compare_runs: PASS 4 sign-off runs the same in both builds" and "compare_runs: PASS the result
lines of both runs are the same" (243 lines). At each of the four sign-off runs (the tile and the
top, closed and recovered) the verdict, every figure (79 to 99 a run, times left out), every
check's items and notes (260 to 341 entries) and the SHA-256 of every input that sign-off read
(14 to 43 files: netlists, databases, SPEF, GDS, views, constraints) are the same. Four kinds of
input differ in their bytes, and in nothing else: the synthesised netlists ``1_2_yosys.v`` of both
levels in Yosys's source attributes, which name the checkout's folder (``/work/rel-a`` and
``/work/rel-b``), and the GDS files of both levels, closed and recovered, in their dates. Besides
that comparison:

- the top's databases after each stage, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
  ``5_3_fillcell.odb``, ``5_4_eco.odb`` and ``6_final.odb`` (closed and recovered), and the
  tile's ``6_final.odb``, are byte for byte the same in both builds;
- the hand-off LEF and both Liberty views that each run built are byte for byte the committed
  ones in ``handoff/``, and the layout pictures that closure-11 wrote are byte for byte the
  committed ``doc/images/spadefish_smx.png``, ``spadefish_smx_place.png`` and
  ``smx_tile_routed.png``;
- the detailed routing of both runs read 12,272, 907, 383, 5 and 0 violations in its passes, and
  the ECO's and the long-wire resize's lines are the same (``--logs`` above);
- after each run, ``git status`` of its checkout was clean: the figures that sign-off's
  ``--record`` wrote into ``runs/signoff.csv`` are the committed ones.

Figures of both runs, which equal closure-10's:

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
     - SIGNOFF PASS, 28 checks
     - +10.2 ps
     - +8.6 ps
     - 25.0 ps
   * - ``spadefish_smx``, closed
     - SIGNOFF PASS, 29 checks
     - +34.4 ps
     - +3.3 ps
     - 40.3 ps
   * - ``spadefish_smx``, recovered
     - SIGNOFF PASS, 31 checks (``rebuilt``, ``frozen`` and ``levels`` among them)
     - +10.0 ps
     - +3.3 ps
     - 40.3 ps

The long-wire resize: 121 nets over 150 ps, 96 drivers resized (``place11096`` BUFx2 to BUFx5),
25 kept. The routed ECO: port skew 56.1, 48.8 and 40.3 ps at SS; 4 slew, 11 setup and 706 hold
swaps; "0 drivers resized, 0 delay cells"; "ECO route: no edits, 0 nets routed again". Flat
timing: closed func setup +24.5 ps at SS, hold +3.3 ps at FF, shift hold +12.3 ps; recovered func
setup +10.0 ps, hold +3.3 ps, shift hold +12.3 ps. Scan shift: 9 top chains and the tile chain
pass on both netlists, the skipped flop fails. Vt mix, recovered: tile SLVT 0.1%, RVT 72.6%; top
SLVT 0.8%, RVT 75.8%. TT leakage: tile 0.03026 to 0.01430 mW, top 2.39863 to 2.36058 mW. Power
180.57 mW closed and 179.37 mW recovered. Each sign-off run's ``--record`` wrote the same figures
as ``runs/signoff.csv`` holds at 295a5bb: after each run the checkout was clean.

Release runs
============

``signoff run signoff/NAME.recovered.toml --release`` on closure-11's build, from its checkout of
295a5bb, each into a folder of its own (``--out build/signoff/release_NAME``), from 00:42 beside
closure-12:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Excerpt
   * - ``smx_tile``, recovered (``-j 4``)
     - SIGNOFF PASS, 29 checks; ``record`` passes (14 of 14 figures); not applicable: macros,
       antenna, rebuilt, levels, faults
     - 00:42 to 00:52
     - ``runs/reports/closure-11_release_smx_tile.txt``
   * - ``spadefish_smx``, recovered (``-j 8``)
     - SIGNOFF PASS, 32 checks; ``rebuilt`` passes (3 of 3: the committed LEF and both Liberty
       views equal to the ones built), ``frozen``, ``levels`` and ``record`` (18 of 18 figures)
       pass; not applicable: antenna, faults
     - 00:42 to 01:11
     - ``runs/reports/closure-11_release_spadefish_smx.txt``

Their figures equal those of the runs' own sign-off of the recovered levels: setup +10.2 ps
(tile) and +10.0 ps (top) at SS, hold +8.6 ps and +3.3 ps at FF. The closed levels'
configurations were not run with ``--release``; they passed both runs' own sign-off.

What this release does not show
===============================

- The two runs shared one machine for most of their time, so the "as usual" run was loaded too
  after its first 90 minutes; what shows that the result does not follow the machine's speed is
  that every step of both ended with the same figures, though their steps took different times.
- The flow's routed ECO routes only the nets its edits touch, and in both runs it had no edit;
  that routing was not exercised by ``make signoff``, only by the trial below, on one edit.
- The tags ``v1.0`` and ``v1.0.1`` name the releases; the table of releases in the README names
  their commits as well.

The ECO's routing of touched nets
=================================

``make signoff`` routes only the nets that the ECO's edits touch, and the ECO of both runs chose no
edit, so neither run exercised that routing. It was run outside ``make signoff``, on copies of
closure-11's routed top (``5_4_eco.odb``, after the ECO's swaps), in scratch folders under
closure-11's build, with closure-7's edit, ``place11096`` to ``BUFx4_ASAP7_75t_L``:

- ``make eco-route-trial`` (784470f): the flow's own ``eco_route.tcl`` with the flow's settings (14
  threads, at most 21 passes, three retries after a pin without access point), 01:33 to 02:17
  beside closure-12's sign-off steps. It routed 2 nets again (``net11095`` and ``tile_inf[4]``);
  its passes read 466, 466, 466, 1, 1 and 0 violations, it needed no retry, and it wrote the
  routed database with 0 violations left, after 41 minutes of routing (14.7 and 18.6 minutes for
  the first two passes; peak 23.6 GB). Excerpt: ``runs/reports/closure-11_eco_route_trial.txt``.
- Trial closure-7's routing of the same edit read 457 and 453 violations in its first two passes
  and was stopped by hand in its third (``runs/closure-6.rst``); it had not been shown to
  diverge. Here the count stays at 466 for three passes and falls to 1 in the fourth.
- ``make eco-route-probe`` (``scripts/eco_route_probe.tcl``), which counts a pass's violations on
  the touched nets and on the others, ran once, 23:34 to 00:22, on 6 threads, with the same edit:
  its first pass read 466 violations, as the trial's did. It was stopped by hand at the start of
  its second pass, which it ran by a fault in its pass count (``-droute_end_iter`` names the last
  pass, counted from 0), so that the memory was free for closure-12's detailed routing; the count
  was then mended, and the probe has not run again. Where the 466 violations lie, on the touched
  nets or on others, was therefore not read.
- The kit's cell flavours differ in their LEF only in the names of the implant layers of their
  obstructions (LVTN/LVTP, SLVTN/SLVTP, RVTN/RVTP; the R, L and SL cell LEFs compared line by line
  with the flavour suffix taken out), and the technology LEF gives those layers no width or
  spacing rule, so the ECO's Vt swaps change nothing that the router checks; closure-7's guess that
  the swapped flavours' implants caused the violations does not hold.

The trial's routed database was not signed off, and it shows one edit on one database only:
routing an edit's nets costs about as long as routing every signal net again (closure-9: 40
minutes), mostly in the router's first two passes over the whole die.
