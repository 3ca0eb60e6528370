=============
Release 1.1.1
=============

Release 1.1.1 is commit 25e13ce. Its layout, netlist, GDS and LEF are those of release 1.1, and
its RTL is 1.1's patched copy. What changes is what is checked and handed off. ``scan_en`` is now
timed in the ``shift`` mode of sign-off, against both clocks at half of the 10 ns period, the
hand-off adds the shift-mode Liberty views that carry its checks, and the floorplan and scan
check, the four-state reset check and the counter-wrap run now run on the top that is delivered.

What the commit holds against 1.1
=================================

- ``flow/spadefish_smx/shift.sdc`` leaves ``scan_en`` free and gives it an input delay of half the
  period on each clock. The crossing bounds between ``clk`` and ``reg_clk`` start at the
  registers of each clock, so that ``scan_en``'s launch on one clock is timed into the other
  clock's flops as a shift path. With the bounds taken from the clocks, as before, the 51 flops of
  chain 8 missed setup by up to 4.82 ns at SS, and with false paths instead the timing group's
  crossing check found those paths unbounded.
- ``flow/common/routed_views.tcl`` writes a mode's views (``VIEW_MODE``), and ``make
  handoff-v1_1`` writes the functional and the shift views of SS and FF, each in a session of its
  own. ``handoff/v1_1`` holds the two new shift views.
- ``scripts/check_floorplan.tcl`` runs on the closed, recovered and 1.1 tops in ``make signoff``
  (``floorplan-check-top``, ``floorplan-check-recovered``, ``floorplan-check-v1_1``) and, in ``make
  check``, on the top's global placement on the tile's early views, also with a settings file
  that must fail. The chain walk now also passes hold delay cells.
- ``tests/reset_x/run.sh`` and ``tests/counter_wrap/run.sh`` take the sources' root, and the
  four-state check reads the expected ID from that release's register file. ``make signoff``'s
  1.1 steps and ``make check`` run both on 1.1's patched copy. The fault cases pass only when the
  planted fault ran and failed, and ``make check`` shows them failing when the fault cannot be
  planted or the bench does not build.

The runs
========

Run closure-13 was one ``make signoff`` of fc7590a, the last record commit of release 1.1, from a
clean checkout into an empty build folder on a 15-core machine with 47 GB, at the pinned thread
counts. It started at 18:07:35 and ended at 21:43:09 UTC on 24 December 2026 with ``make signoff:
every step passed``. Trial runs and a CI run shared the machine with it for about an hour.

.. list-table::
   :header-rows: 1

   * - Step
     - closure-13 (UTC)
   * - tile to GDS, its sign-off, recovery and recovered sign-off
     - 18:07 to 18:51
   * - top to GDS (closed), then its recovery
     - 18:35 to 19:56, 20:08
   * - 1.0.1's four sign-off runs and own checks
     - to 20:47
   * - 1.1's ECO stages (detailed routing 17 min 5 s, passes of 1183, 120, 111, 7 and 0
       violations)
     - 20:47 to 21:17
   * - 1.1's hand-off views, sign-off and own checks
     - 21:17 to 21:43

Both releases came out as before. The four sign-off runs of 1.0.1 were SIGNOFF PASS with
closure-11's figures, and 1.1's was SIGNOFF PASS with ``runs/signoff.csv`` unchanged from
eco11-6's record, ``rebuilt`` passing on the committed views and the layout picture byte for byte
the committed one. The ECO's record matched eco11-6's (162 gates and 17 registers copied, 35 swept,
15 tap buffers, 340 nets routed, 225 held nets restored, 9 flavour swaps, 420 nets differing from
1.0.1 with 45 neighbours moved).

Run signoff-3 ran, on closure-13's build and the work tree of the commits after fc7590a, each step
whose inputs changed (UTC, 24 December 2026):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off's timing group of the closed and recovered 1.0.1 tops with the new shift
       constraints, 20:59 to 21:56
     - both pass; shift setup +936.4 and +874.4 ps at SS, hold +3.3 ps at FF
   * - ``handoff-v1_1``, 21:45 to 21:47
     - the functional LEF and Liberty byte for byte the committed ones, and the new shift views
   * - ``floorplan-check-top``, ``floorplan-check-recovered``, ``floorplan-check-v1_1``
     - 20 of 20 each; widest channel 12.00 um, 16 SRAM pairs facing, chains 0 and 3 of 1.1 with
       1,053 top flops
   * - ``reset-x-v1_1``, ``counter-wrap-v1_1`` and their fault cases
     - 616 and 18 checks pass on 1.1's copy (ID 0x534D5802); the planted faults fail (2 and 1
       failures)
   * - ``flat-timing``, ``flat-timing-recovered``, ``flat-timing-v1_1``
     - pass; 1.1.1 func setup +5.0 ps at SS, hold +2.4 ps at FF, shift setup +874.2 ps at SS, hold
       +2.4 ps at FF
   * - ``signoff-v1_1`` (``--record``), 21:48 to 22:03
     - SIGNOFF PASS, 31 checks; setup +3.2 ps at SS, hold +2.4 ps at FF in both modes; ``rebuilt``
       5 of 5; port skew 39.5 ps in ``func`` and 51.4 ps in ``shift`` (at most 500 ps)
   * - ``release-v1_1`` (``--release``), 22:06 to 22:23
     - SIGNOFF PASS, 32 checks; ``record`` 18 of 18 and ``rebuilt`` 5 of 5

In ``shift`` the functional paths are now timed too, since ``scan_en`` is no longer held at 1, so
the shift hold figure is that of the functional paths (+2.4 ps at FF, against +12.1 ps before). The
shift views carry setup and hold arcs of ``scan_en`` against ``clk`` and ``reg_clk``.

The clean run of 1.1.1
======================

Run closure-14 was one ``make signoff`` of 25e13ce itself, from a fresh clone into an empty build
folder on a new 15-core machine with 47 GB (the build folders of closure-13 were gone with the old
machine), at the pinned thread counts. It started at 01:36:40 and ended at 04:56:19 UTC on 25
December 2026, 3 h 19 min 39 s, with ``make signoff: every step passed``. A CI run shared the
machine with it for its first 25 minutes. ``make release-v1_1`` then ran on its build.

.. list-table::
   :header-rows: 1

   * - Step
     - closure-14 (UTC)
   * - tile to GDS, its sign-off, recovery and recovered sign-off
     - 01:36 to 02:23
   * - top to GDS (closed), then its recovery
     - 02:07 to 03:21, 03:32
   * - 1.0.1's four sign-off runs and own checks, under the shift constraints of 1.1.1
     - to 04:07
   * - 1.1's ECO stages (detailed routing: passes of 1183, 120, 111, 7 and 0 violations, 15 min
       8 s by the router's count after 1 min 36 s of pin access)
     - 04:07 to 04:27
   * - 1.1.1's functional and shift hand-off views, sign-off and own checks
     - 04:27 to 04:56
   * - ``release-v1_1`` (``--release``)
     - 04:58 to 05:15

What it gave:

- 1.1.1's sign-off was SIGNOFF PASS (31 checks) and left ``runs/signoff.csv`` byte for byte as
  signoff-3 recorded it; ``--release`` was SIGNOFF PASS with 32 checks, ``record`` 18 of 18 and
  ``rebuilt`` 5 of 5. The functional and shift LEF and Liberty came out byte for byte the ones in
  ``handoff/v1_1``, and the layout picture byte for byte ``doc/images/spadefish_smx_v1_1.png``.
- The ECO's record matched closure-13's and eco11-6's: 340 nets routed, 225 held nets restored,
  420 nets differing from 1.0.1 with 45 neighbours moved, 0 routing violations left.
- Flat timing, the floorplan and scan check (20 of 20 on each top), the scan shift (9 of 9
  chains), the Vt mix, TT leakage, the four-state reset check (616 checks) and the counter wrap
  (18 checks) passed on 1.1.1, with the figures of signoff-3; each planted fault failed.
- The 1.0.1 levels, now signed off in full under 1.1.1's shift constraints: tile SIGNOFF PASS,
  closed (27 checks) and recovered (28); top SIGNOFF PASS, closed (29 checks, setup +34.4 ps at SS,
  hold +3.3 ps at FF) and recovered (31 checks, setup +10.0 ps, hold +3.3 ps, ``rebuilt`` 3 of 3),
  with 51,208 timed endpoints, 17 exceptions and 8,725 excepted endpoints. The slacks, areas and
  powers are closure-11's; 1.0.1's hand-off LEF and Liberty and its pictures came out byte for
  byte the committed ones.

The excerpts ``runs/reports/v1_1_*.txt`` are closure-14's (``eco/report_excerpts.sh closure-14``);
against signoff-3's and closure-13's they differ only in times and in the order in which the
checks finished.

What this release does not show
===============================

- The ECO's router still works over the whole die in its first two passes (``eco_route_touched``),
  and the bench gaps of 1.1 and the earlier items of ``tb/pending`` stand.
