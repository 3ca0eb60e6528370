=======================================
Run signoff-2: the second complete pass
=======================================

``make signoff`` in a clean clone of commit d382189, with ``build/`` a link to an empty folder,
started at 05:43 UTC and ran every step to the end: both levels from synthesis to GDS, ``signoff
run --record`` on each, flat timing, the scan shift, the Vt mix, TT leakage and the hand-off views.
No step was run by hand. It ended at 09:37:45 UTC, after 3 h 54 min, with
``make signoff: failed steps: flat-timing vt-mix``: flat timing misses in ``func`` and the Vt mix
misses RVT at both levels, both on the pending list. The tile's ``signoff`` run passed and the
top's ended SIGNOFF OPEN, which the command counts as a pass of the step.

Changes from signoff-1
======================

- ``rst_n``'s budget counts from the mean arrival, as in the rerun of signoff-1 (commit 4317fc5),
  so that the layout took no hold buffers on it.
- The register files have a macro grid of their own with M6 and M7 straps joined to the core's M8
  (``pdn.tcl``), since in signoff-1 no M7 strap or V6 via stood inside ``u_row_stats.g_bank[0]``.
- Chain 8's tail ``scan_out[8]`` gets the common port buffer (``scan_links.tcl``).
- The top's repair keeps 20% of slew and capacitance in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The sign-off configuration of the rerun: crossings named by instance, the scan inputs under
  ``[[inserted]]``, the constant statistics bits and unread register bits under ``[[allow]]``.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - smx_tile to GDS and views
     - 05:43 to 06:46
     - detailed routing 37 min on 12 threads, beside a trial on 6 threads at lower priority
   * - smx_tile sign-off
     - 06:46 to 06:56
     - beside the top's synthesis and placement; SIGNOFF PASS
   * - spadefish_smx to GDS
     - 06:46 to 08:55
     - placement 14 min, clock tree 5 min, global route with repair 22 min, detailed routing
       66 min on 14 threads (0 violations), finish 6 min
   * - spadefish_smx sign-off
     - 08:55 to 09:21
     - 14 threads; SIGNOFF OPEN
   * - flat timing, scan shift, Vt mix, leakage, hand-off views
     - 09:21 to 09:37
     -

Results
=======

smx_tile: SIGNOFF PASS with the same figures as signoff-1 (setup +54.1 ps, hold +8.4 ps, IR
0.084%, 2.92 mW); its ``runs/signoff.csv`` rows did not change.

spadefish_smx: SIGNOFF OPEN, 25 checks passed; open: ir, slack, clocks and electrical, each on the
pending list. Against signoff-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - equivalence, RTL, structure, crossings, sdc
     - failed in the full run (passed in its rerun)
     - pass
   * - setup at SS, func
     - -56.3 ps (4 endpoints, ``p_ready``)
     - -51.3 ps (8 endpoints, ``p_ready``)
   * - recovery at SS
     - -537.6 ps (``rst_n`` into ``u_core_reset_sync``, 14 hold buffers)
     - -94.2 ps (``rst_n`` into ``u_core_reset_reg_sync``)
   * - hold at FF / SS / TT
     - -17.0 (161 endpoints) / -5.4 / -1.7 ps
     - -5.5 (7 endpoints) / -5.9 / -3.8 ps
   * - port skew at SS
     - 107.6 ps (``u_row_stats.stat_accepted_reg``)
     - 74.1 ps (``u_core_reset_sync.stages[1]_reg``)
   * - clock slew at TT
     - 196.9 ps, 33 pins
     - 136.7 ps, 44 pins
   * - slew misses at SS
     - 197 pins, worst 487 ps
     - 107 pins, worst 390 ps (a scan enable net)
   * - scan port buffers
     - ``scan_out[8]`` unbuffered
     - pass
   * - static IR drop, VDD / VSS
     - 6.62% / 5.48%
     - 4.60% / 4.73%
   * - placed cells, cell area
     - 42,064, 6,306.8 um2
     - 42,007, 6,323.1 um2
   * - power
     - 179.7 mW
     - 179.8 mW

The register files' grid took 2 points off the drop without closing it. The hold misses at FF fell
from 161 endpoints to 7; the hold buffers counted in ``4_cts.odb`` were 8,189 (8,309 in
signoff-1). Flat timing: func setup -125.8 ps at SS (the ``rst_n`` crossing; -83.0 ps on
``p_ready``), hold -5.9 ps at SS and -5.5 ps at FF; shift setup +962.1 ps and hold +10.9 ps. The
scan shift passed through every chain of both levels, and the tile chain with a skipped flop
failed, as it must. Vt mix and leakage are those of signoff-1, since this run had no recovery.

The figures, the excerpts in ``runs/reports/`` (written by ``scripts/report_excerpts.sh``) and the
layout picture ``doc/images/spadefish_smx.png`` come from this run.
