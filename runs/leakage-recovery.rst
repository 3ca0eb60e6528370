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
