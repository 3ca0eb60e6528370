====
Runs
====

Each row is one run of the flow that decided something. Setup figures are the worst slack at the
slow corner in ``func``, hold the worst at the fast corner. Placement figures use placement
parasitics and ideal clocks, routed figures come from the sign-off command's own extraction.
Areas are cell area over die area.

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
     - 4,278 hold buffers
   * - top-route-1 (signoff-1)
     - spadefish_smx
     - GDS, sign-off FAIL (slack, clocks, electrical, ir)
     - -56.3
     - -166
     - -17.0
     - 0
     - 0
     - 6,307 cells, 54,685 macros / 95,659

Records
=======

- ``smx_tile-route.rst``: the tile from placement to sign-off, with the two fixes after the
  first run (the unbuffered scan tail port and the constant sign bits of P).
- ``spadefish_smx-place.rst``: the top's floorplan and placement, the ``scan_en`` paths that
  kept it from the placed timing target, and the placement that meets it.
- ``spadefish_smx-cts.rst``: the top's clock tree trials, top-cts-1 and top-cts-2.
- ``spadefish_smx-route.rst``: run signoff-1, the first pass of both levels to GDS and a complete
  sign-off run, with its two stops, its failures and the rerun after the fixes.
- ``reports/``: excerpts of run signoff-1's clock and timing reports at both levels, the sign-off
  verdict lines (the full runs and the rerun) and the project's own checks; each file's first
  line names the report and script it comes from.
