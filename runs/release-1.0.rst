===========
Release 1.0
===========

Release 1.0 is commit 17482fa (tag ``v1.0``). It is replaced by release 1.0.1: a ``make signoff``
of 17482fa on a slower machine built a different top, which failed sign-off (`The run that showed
the fault`_ below). Its design is the one that run closure-9 built: one ``make
signoff`` from a clean checkout of commit fb7d9bf into an empty build folder, 04:18 to 07:14 UTC
on 23 December 2026, in which every step passed and both levels ended SIGNOFF PASS, closed and
after leakage recovery (``runs/closure-9.rst``).

What the release commit adds to fb7d9bf
=======================================

No input of synthesis, floorplan, placement, clock tree, routing, ECO or recovery changed after
fb7d9bf (``git diff fb7d9bf v1.0 -- rtl flow`` is empty). The later commits add:

- ``handoff/spadefish_smx.lef``, ``handoff/spadefish_smx_slow.lib`` and
  ``handoff/spadefish_smx_fast.lib``: the hand-off views that closure-9's ``make handoff`` built,
  copied by ``make handoff-commit``, and two ``[[rebuilt]]`` entries for them in
  ``signoff/spadefish_smx.recovered.toml``;
- ``runs/signoff.csv`` with closure-9's recorded figures;
- ``scripts/gds_summary.py`` and ``make gds-summary`` (with a fault run in ``make check``), which
  summarise the hand-off GDS;
- the order of ``make signoff``: the hand-off views are now built right after the top's recovery,
  before the recovered top's sign-off, so that its ``[[rebuilt]]`` check has the built views to
  compare; closure-9 built them at the end, after that sign-off. The steps and their inputs are
  the same;
- ``make vt-mix-fault``, which ``make vt-mix`` now runs after its report: the closed tile judged
  against the mix must fail. Run once on closure-9's build: RVT 0.5% of cells, below 30%, and the
  check gave 1 pass and 1 failure, as it must;
- the records, the README, the hand-off notes, ``tb/pending`` and the pictures.

A ``make signoff`` of the release commit itself has not been run. Its ``make handoff`` was run
again (07:51, commit fde3492, in closure-9's build) on closure-9's recovered top: the LEF and
both Liberty views it wrote are byte for byte the committed ones, and its new last step, ``make
gds-summary``, passed. That the flow repeats at its fixed thread counts is shown
by closure-9 against closure-8: with the same inputs, the tile's views and the top's tree and
routed databases (``4_cts.odb``, ``5_3_fillcell.odb``) came out byte for byte the same.

Release runs
============

``signoff run signoff/NAME.recovered.toml --release`` ran on closure-9's build, in a checkout of
the commit that added the committed views, side by side from 07:16 (the tile on 6 threads, the
top on 8), each into its own folder (``build/signoff/release_NAME``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Excerpt
   * - ``smx_tile``, recovered
     - SIGNOFF PASS, 29 checks; ``record`` passes (14 figures); not applicable: macros, antenna,
       rebuilt, levels, faults
     - 07:16 to 07:23
     - ``runs/reports/release-1.0_smx_tile.txt``
   * - ``spadefish_smx``, recovered
     - SIGNOFF PASS, 32 checks; ``rebuilt`` passes (the LEF equal, 0 entries differing in
       either Liberty view), ``frozen``, ``levels`` and ``record`` (18 figures) pass; not
       applicable: antenna, faults
     - 07:16 to 07:38
     - ``runs/reports/release-1.0_spadefish_smx.txt``

Their figures equal those of closure-9's own sign-off runs: setup +10.2 ps (tile) and +10.8 ps
(top) at SS, hold +8.6 ps and +6.7 ps at FF, port skew 25.0 ps and 43.5 ps at SS. The closed
levels' configurations were not run with ``--release``; they passed closure-9's own sign-off.

Hand-off GDS
============

``make gds-summary`` on closure-9's ``build/handoff/spadefish_smx.gds``
(``runs/reports/release-1.0_gds_summary.txt``):

- top cell ``spadefish_smx``, the one top cell of the file;
- bounding box (0, 0) to (218.7, 437.4) um, 95,659.4 um2, database unit 0.00025 um;
- 210 cells; the top cell places 8 ``smx_tile``, 16 ``fakeram_256x128`` and 2
  ``fakeregfile_128x64``, besides standard cells and vias; the two memory cells hold no shapes
  (the kit ships only stubs of them), and sign-off's LVS and DRC take them as their LEF pins;
- 47 layers, among them M1 to M9 (19/0, 20/0, 30/0, 40/0, 50/0, 60/0, 70/0, 80/0, 90/0), V0 to V8,
  the pin layers of M1, M2, M4 to M7 and M9 and the label layers of M4 to M7 and M9, the front-end layers of the merged cells,
  the SLVT and LVT marker layers (97/0, 98/0) and the boundary (100/0).

Figures of the release
======================

The README's table and ``doc/handoff.rst`` carry the figures of closure-9: setup and hold at
every corner in both modes, flat timing, port skew and clock slew, IR drop, the Vt mix (tile
SLVT 0.1%, RVT 72.6%; top SLVT 0.8%, RVT 75.8%) and TT leakage (block 2.640 to 2.475 mW).

The run that showed the fault
=============================

One ``make signoff`` of 17482fa from a clean checkout into an empty build folder was run for the
review of this release on another 15-core machine of the same kind, 08:28 to 14:03 UTC on 23
December 2026 (5 h 35 min). Its build folder is not on this machine; the figures below are the
ones reported from it.

- Up to the top's routed ECO its figures equal closure-9's: the tile's sign-off (setup +54.06 ps,
  hold +8.39 ps; recovered +10.15 / +8.60 ps), the ECO's port skew round (56.7, 49.3 and 40.9 ps),
  5 slew swaps, 716 hold swaps and the one edit, ``place11096`` from BUFx2 to BUFx4.
- The machine was slower: the tile took 60 minutes to its views (closure-9: 26). The ECO's routing
  of every signal net (45,934 nets, ``TOP_ECO_ROUTE_ALL = 1``) read 12,984 violations at the end of
  its first pass after about 35 minutes, and at 50 minutes ``timeout`` ended it. The stage then fell
  back as ``flow/spadefish_smx.mk`` said at 17482fa: "ECO route failed or timed out: the top keeps
  the ECO's swaps alone".
- So the top kept the BUFx2 on ``place11096``, and the closed top's sign-off failed ``electrical``
  alone: "slew/func/SS: 1 pins over; worst _35656_/D 0.328 ns (at most 0.32)", the same in
  ``shift``. Its other figures: setup +20.5 ps at SS, hold +6.1 ps at FF, port skew 40.9 ps at SS,
  IR 2.21% (VSS); SIGNOFF FAIL.
- The recovered top failed ``electrical`` the same way, and ``rebuilt``:
  "handoff/spadefish_smx_fast.lib: 1067 entries differ", and 1,700 in the slow view, since the
  committed views are closure-9's and this top was routed differently. Setup +10.2 ps at SS, hold
  +6.1 ps at FF.
- Flat timing (recovered: func setup +10.1 ps at SS, hold +6.1 ps at FF), the scan shift, the Vt
  mix and the leakage passed. ``make signoff`` ended "failed steps: signoff-top-recovered
  signoff-top".

The cause lay in the flow: a wall-clock limit decided which design was built, and a fallback turned
a failed step into another design, which only sign-off's ``electrical`` check caught. Release 1.0
therefore does not rebuild from its commit on a slower machine. The flow after it has no such
fallback, and the slew behind ``place11096`` is repaired before routing (``runs/runs.rst`` names the
records of release 1.0.1).
