=========================================
spadefish_smx from routing to sign-off
=========================================

This is the first pass of the top through routing, GDS and a complete sign-off run (run
signoff-1). ``make signoff`` was started from an empty build folder at commit ``55e79f8``. It
built the tile to GDS and its views, signed the tile off beside the top's flow, and took the top
through placement (as top-place-4), the tree (top-cts-2, with the hook of commit ``0ff1588``,
which was committed before the tree step started) and routing. Two faults then stopped it:

- The GDS merge left the tiles empty, because the top's settings never named the tile's GDS.
- Sign-off could not read the routed netlist, because each macro clock buffer and its net had one
  name (``clkbuf_macro_*``), which the Verilog writer declares twice.

Commit ``5b272ca`` fixed both (``ADDITIONAL_GDS``, net names in ``cts_post.tcl``, and a renaming
step ahead of the final report), and ``make top-finish``, ``make signoff-top`` and the project's
own steps were then run by hand on the same routed database. A clean ``make signoff`` of the
final commit has therefore not yet run from end to end.

Routing
=======

Global routing had no overflow, with 13.8% of the derated capacity in use (M6 23.8%, M3 17.6%,
M2 16.5%, M7 1.1%) and 712 mm of wire. Its repair added 677 hold buffers and 32 others in 714 s.
Detailed routing on 14 threads took 70 minutes and converged in five passes (12,777, 849, 446,
14 and 0 violations), with 632 mm of wire and 380,948 vias.

.. list-table:: Step times
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and floorplan
     - 3.5 min
   * - placement
     - 15 min
   * - clock tree and its repair (top-cts-2)
     - 7 min
   * - global route and repair
     - 29 min
   * - detailed route, 14 threads
     - 70 min
   * - final report, GDS, gates
     - 12 min
   * - ``signoff run``, 14 jobs
     - 33 min

Sign-off
========

``signoff run signoff/spadefish_smx.toml`` gave SIGNOFF FAIL with 19 checks passed. Among them
are bench, gatesim, coverage (100% lines, 99.5% branches), mutants (96.7% of all, 90% of control),
lvs, drc (194 of 968 windows, no marker outside the stock rules), grid, placement, levels (the
tile's own run says PASS), goals (256 cycles a key tile at 8 lanes) and power (179.7 mW, of which
158.2 mW is the macros'). The failures:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -56.3 ps at SS (4 endpoints, ``p_ready`` into the output bank's clock gates); hold
       -17.0 ps at FF (161 endpoints, 418 ps in all), -5.4 ps at SS, -1.7 ps at TT, in both modes
     - the gates are clocked at 369 ps, 158 ps before the registers' mean arrival; the hold misses
       are scan links into ``u_p_output`` and ``u_row_stats``, short after extraction
   * - clocks
     - port skew 107.6 ps at SS against 55.5 ps (3 of 2,145 port registers, worst
       ``u_row_stats.stat_accepted_reg``); clock slew 196.9 ps at TT against 60 ps (33 pins, worst
       ``g_tile_reset[4].reset_q_reg``)
     - the stock tree below the designed nodes; the spine is not built
   * - electrical
     - 197 pins over the 320 ps slew limit (worst 487 ps); ``scan_out[8]`` has no port buffer
     - SRAM read-data multiplexers (AO21x1) drive the far tile column across the near one; the
       ``reg_clk`` chain ends on the port with no buffer
   * - ir
     - VDD 6.62% (46.3 mV), VSS 5.48% (38.3 mV) against 2.7%, both at
       ``u_row_stats.g_bank[0]`` (33.1, 218.8)
     - not found yet; the bump model predicted 2.3 to 2.6%
   * - sdc
     - ``rst_n`` at 28 ps from the mean arrival against 555.5 ps
     - the run's constraints counted ``rst_n`` from the ``clk`` port (commit ``0ff1588``); reverted
       in ``4317fc5``
   * - structure
     - 23 constant outputs, 29 unread inputs
     - ``stat_data[63:41]`` and ``reg_wdata[31:3]``, unused by the interface; listed with reasons
       in ``4317fc5``
   * - crossings
     - 46 crossings unlisted
     - the entries named registers by their RTL nets, which the scan flops' QN outputs rename;
       named by instance in ``4317fc5``
   * - equiv, rtl
     - 8 of 3,764 macro inputs differ (``u_tile*/scan_in``)
     - the chains join each tile's ``scan_in``, tied low in the RTL; held low for the comparison
       in ``4317fc5``
   * - routing
     - a pending row with nothing under it
     - the row was removed

The rerun of the checks that ``4317fc5`` changed is in the next section.

Rerun after the constraint and configuration fixes
==================================================

At commit ``4317fc5`` the checks that its changes touch were run again on the same layout
(``signoff run --only structure,crossings,equiv,rtl,sdc,slack,clocks,electrical,exceptions,constrained``,
with an output folder of its own). Structure, crossings, equiv, rtl, sdc, exceptions and
constrained pass. Electrical and clocks fail as before. Slack now also shows what the reverted
``rst_n`` constraint costs on this layout:

::

    fail recovery/func/SS: -0.53762 ns (at least 0), rst_n to u_core_reset_sync.stages[1]_reg/RESETN; 4 of 6 endpoints miss
    fail setup/func/SS: -0.056302 ns (at least 0), p_ready to u_p_output.g_bank[7].u_gate.u_icg/ENA; 4 of 20207 endpoints miss
    fail hold/func/FF: -0.01695 ns (at least 0), u_row_stats.capture_sums[64]_reg/QN to u_p_output.g_entry[0].g_slice[6].slice_q[56]_reg/SI; 161 of 20205 endpoints miss

Counted from the ``clk`` port, the reset's earliest arrival was 440 ps ahead of the synchronizer's
clock at FF, so the flow put 14 hold buffers (HB4xp67, about 1 ns at SS) on ``rst_n``. Counted from
the mean arrival again, those buffers break its recovery check. The path into the ``reg_clk``
synchronizer misses the one-period crossing bound by 248 ps in sign-off's timing report, which
the slack check does not count. The next pass is rebuilt from placement with the reverted
constraint, so the buffers go, and the crossing bound needs its own fix.

Flat timing and the project's own checks
========================================

``make flat-timing`` reads both levels' sign-off netlists and parasitics (the top's and one
tile's SPEF for each of the eight instances) in ``sta``, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - -580.8
     - -5.4
   * - func, FF
     - -63.5
     - -16.9
   * - shift, SS
     - +928.0
     - +31.1
   * - shift, FF
     - +1,014.0
     - +11.5

The worst setup in ``func`` is the ``rst_n`` recovery into ``u_core_reset_sync``, and then the
``p_ready`` clock gates at -99.5 ps. Both read about 43 ps worse than in sign-off, because flat the
mean arrival that the port budgets count from takes in the tiles' registers too. Hold at FF equals
sign-off's (-16.9 ps on the same scan links), so the tiles' insides add no worse path. The first
attempt printed every slack as -0.0 ps (seconds rounded in a picosecond format) and counted the
budgets from the clock port, since the constraints were read before the parasitics and without
the built tree; both were fixed before the figures above. The fault run, with a tile run that does
not exist, fails as it should.

The scan shift (``make scan-shift``) passed through the tile's chain (2,047 flops) and all nine
chains of the top on the final netlists, and the run with a skipped flop failed. The top's build
failed once for a reason that was not kept and passed when run again. ``make vt-mix`` gives
SLVT 1.0%, LVT 98.8% and RVT 0.3% of the top's 42,064 cells (RVT at least 30% is missed at both
levels), and ``make leakage`` 2.396 mW at TT for the top's own cells and macros, 86% of it in the
SRAM models, with no leakage in the tile's view. ``make handoff`` wrote the GDS, LEF, SS and FF
Liberty (one corner a session), netlist, SPEF and both SDCs to ``build/handoff``.
