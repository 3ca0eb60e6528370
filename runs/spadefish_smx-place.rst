===================================
spadefish_smx through placement
===================================

The top was synthesized with the tile as a macro from its routed views, floorplanned on a 2:1
outline of 218.7 x 437.4 um and placed with ``make top-place``. The floorplan places the sixteen
``fakeram_256x128`` in four bands with each buffer's pair facing a shared channel, the two
``fakeregfile_128x64`` at mid-height beside the statistics pins, and the eight tiles in two
columns with 12 um channels. The floorplan and scan check (``scripts/check_floorplan.tcl``)
passes on the placed database: 20 items, among them the outline, 2,252 ports on their edges and
layers, every macro fixed, all sixteen SRAM pin edges facing their channel, the widest channel
between tiles at 12.00 um, and nine chains holding all 8,407 scan flops of the top.

Timing at placement
===================

The final placement of the day reads -110.6 ps of worst setup slack at the slow corner in
``func``, with ideal clocks and placement parasitics. Every one of the 40 worst endpoints is on
``scan_en``: the tiles' ``scan_en`` pins and the SE pins of the skid FIFO flops. ``scan_en`` has
the 50% input budget of the functional mode (555.5 ps) and then fans out across the whole die to
about 8,400 SE pins and eight tile pins.

::

    worst slack max -110.58
    tns max -42448.38
    u_tile4/scan_en (smx_tile)            737.28  847.86 -110.58 (VIOLATED)
    u_p_output.g_entry[0].g_slice[0].slice_q[4]_reg/SE (SDFHx1_ASAP7_75t_L) 1027.53 1074.45  -46.92 (VIOLATED)

A scratch session with the paths from ``scan_en`` cut (for diagnosis only, not a constraint of
the project) reads -18.5 ps and a TNS of -99 ps. The worst of those paths end in the statistics
merge (``u_row_stats.u_merge.row_1[28]``) and the max unit's loop and broadcast registers
(``loop_max``, ``bc_max``), which the clock tree's useful skew and repair after the tree are
expected to close.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Worst paths
   * - top-place-1, first floorplan with stand-in tile views
     - -27.8
     - -26,165
     - ``scan_en`` to SE pins
   * - top-place-3, final floorplan with real tile views
     - -110.6
     - -42,448
     - ``scan_en`` to the tiles and the FIFO's SE pins
   * - top-place-3 without ``scan_en`` paths (diagnosis)
     - -18.5
     - -99
     - statistics merge, max unit loop
   * - top-place-4, ``scan_en`` held low in ``func``, free in the flow
     - -0.96
     - -1.42
     - tile 4 chain tail, max unit broadcast

Cause and fix
=============

The ``scan_en`` net is buffered by the placer's repair like any data net, from one north-edge
pin to the far corners of the die, and the functional constraints timed it at speed. In ``func``,
though, ``scan_en`` is held low, so its paths carry no functional data: they matter only in
``shift``, where the port has half of the 10 ns period. The functional constraints now hold
``scan_en`` at 0 by case analysis, as they already held ``scan_mode``.

The flow reads its own constraints (``flow/spadefish_smx/flow.sdc``): the functional ones with
``scan_en`` left free, so that the shift paths behind it still get hold repair, and with its setup
counted from the clock edge. The top was then synthesized, floorplanned and placed again from the
start (run top-place-4).

top-place-4
===========

``make top-synth top-floorplan top-place`` with the flow constraints above, on the tile's routed
views. Placement took 920 s on 4 threads. Functional timing at the slow corner with placement
parasitics and ideal clocks, from ``timing_3_place.txt``:

::

    worst slack max -0.96
    tns max -1.42
    worst slack min 1.83
    scan_out[4] (output)                  520.50  521.46   -0.96 (VIOLATED)
    u_max_unit.bc_shift[1]_reg/D (SDFHx1_ASAP7_75t_L) 1044.62 1045.09   -0.47 (VIOLATED)
    u_max_unit.bc_max[2]_reg/D (SDFHx1_ASAP7_75t_L) 1039.72 1034.76    4.96 (MET)
    u_max_unit.loop_max[2]_reg/D (SDFHx1_ASAP7_75t_L) 1039.72 1034.70    5.02 (MET)

The worst setup slack is -0.96 ps against the target of -55 ps, and only four endpoints are
negative. The worst is the tile 4 chain's tail to ``scan_out[4]`` (a functional-mode output budget
of 555.5 ps on a path that only shift uses), then the max unit's broadcast and loop registers. The
statistics merge, which read -18.5 ps in top-place-3, now has positive slack. The design area is
60,066 um2 (65% of the core, macros included).

The floorplan and scan check passes on this placement (20 items, all 8,407 scan flops of the top
on the nine chains). Its first reading on top-place-4 failed chain 2 at 355 flops: repair had
split one flop's loads over two buffers, and the check's walk followed the functional one. The
walk now searches every buffer behind a net before it gives up, and chain 2 reads 1,044 flops and
``u_tile2``.

Not run
=======

The placed figures come from the flow's own timing report, not from ``signoff``. The SRAMs have typical views only, so every figure
that rests on them is an estimate.
