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

Cause and next step
===================

The ``scan_en`` net is buffered by the placer's repair like any data net, from one north-edge
pin to the far corners of the die. It needs a designed distribution instead: a buffer tree built
like a clock spine down the central channel, or a registered copy of ``scan_en`` per tile and per
west-strip bank, with the shift procedure allowing for the extra cycle. Neither was tried in this
pass. Until then the top misses the placed target of -55 ps, and the miss stands in
``tb/pending``.

Not run
=======

The top has no clock tree, routing, GDS or sign-off run yet. Its placed figures come from the
flow's own timing report, not from ``signoff``. The SRAMs have typical views only, so every figure
that rests on them is an estimate.
