================================
spadefish_smx clock tree, pass 1
================================

The top's clock tree was built on top-place-4 with ``make top-cts``. Every trial below ran on a
placement of the same floorplan. Figures are at the slow corner with placement parasitics and
clock wires estimated on M5, read by our own scripts after the tree (``arrival_max_rise`` on every
register clock pin of ``clk``).

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Register arrivals (ps)
     - Hold misses before repair
     - Outcome
   * - stock tree, tiles and SRAMs on the tree builder's macro tree (top-place-3)
     - 436 to 790, median 700
     - 7,992, worst -213 ps
     - hold repair stopped at 9,709 buffers (RSZ-0060)
   * - SRAMs hung straight on register-tree leaves, tiles by their clock tree arcs
     - 508 to 676
     - 7,530, worst -210 ps
     - hold repair stopped at the buffer limit again; two SRAM pins (50 fF) on one leaf gave
       slews of 145 to 210 ps
   * - every macro pin on a buffer of its own (``cts_pre.tcl``, ``cts_post.tcl``)
     - 448 to 675, median 562
     - 3,881, worst -151 ps
     - adopted
   * - the same with clustering of 20 sinks and 40 um, with 30 and 60 um and level balancing, with
       a buffer every 40, 50 or 80 um, and without sink clustering
     - spreads of 240 to 280 ps
     - 3,999 to 5,425
     - no better; not adopted
   * - tiles left on the tree builder's macro tree with their insertion delay
     - 444 to 849, tiles 444 to 480 at their pins
     - 5,515
     - no better; not adopted

In the adopted tree 110 clock gates and 94 ungated flops are the sinks of the top-level tree, and
the tree builder gives each gate an early clock to make up for its own subtree (from 374 ps for the
297 flops of the statistics capture to 631 ps for gates of two flops). The misses before repair
were 2,300 SRAM data and address inputs (the SRAMs need about 80 ps of hold), 1,900 scan links
between flops of different gates, and 1,200 data inputs, most of them the score port's, whose
registers are clocked up to 150 ps after the mean arrival that the port budget counts from.

top-cts-1
=========

``make top-cts`` on top-place-4 took 601 s on 4 threads. The hook's own lines::

    Clock pins taken off the tree: 20 of SRAMs, 8 of tiles
    Ungated nodes of the clk tree: 183
    Register clock arrivals 520.5 to 800.6 ps, median 598.9; tile insertion 149.3 to 195.4 ps
    u_tile6/clk by clkbuf_macro_u_tile6_clk on delaynet_8_clk, arrival 400.8 ps, target 426.5 ps, 132.7 um away

Repair then inserted 8,241 hold buffers (hold delay cells included) and reached a hold slack of
+5.8 ps; setup could not be repaired (worst -178 ps in the flow's constraints). Our clock report
(``clock_4_cts.txt``) reads a latency of 437 to 803 ps (skew 365 ps) over 8,439 register clock
pins, with 2,079 tree buffers and 110 clock gates.

The functional constraints, read on the tree with propagated clocks, give these worst setup
endpoints:

::

    worst slack max -237.38
    tns max -1856.46
    u_core_reset_reg_sync.stages[1]_reg/RESETN  1131.92 1369.30 -237.38 (VIOLATED)
    scan_out[4] (output)                        1178.95 1346.13 -167.18 (VIOLATED)
    u_p_output.g_bank[0].u_gate.u_icg/ENA       1487.24 1636.29 -149.05 (VIOLATED)
    u_p_output.read_pointer[2]_reg/D            1647.00 1693.43  -46.43 (VIOLATED)
    p_valid (output)                            1014.45 1044.16  -29.71 (VIOLATED)

Diagnosis
=========

- The output bank's clock gates take ``p_ready`` at their own clock pins, which the tree clocks
  about 230 ps ahead of the registers' mean arrival, so ``p_ready``'s 391 ps after its 720 ps input
  budget shrink to about 160 ps. This is the known risk of the ``p_ready`` path, made worse by the
  early gates.
- The reset crossing into ``reg_clk`` (``u_core_reset_reg_sync``) counts the port's input delay from
  the registers' mean arrival (about 680 ps on this tree), so the bound of 1111 ps in the crossing
  constraint now includes that latency.
- ``scan_out[4]`` carries the tail of tile 4's chain across the die to the north edge; in ``func``
  it has the 50% output budget.
- The tiles' clock buffers sit at the tile pins, up to 133 um of unbuffered wire from their node,
  and arrive 100 to 200 ps later than aimed. A buffer next to its node, driving the long wire,
  would keep the node fast and the tile on target.

The tree is kept for this first pass to routing, GDS and sign-off. The misses stand in
``tb/pending``.

top-cts-2
=========

This tree was built by ``make signoff`` on a fresh placement of the same commit's floorplan
(placed WNS -0.96 ps, as in top-place-4), with two changes from top-cts-1. Each tile's clock
buffer now stands at its tree node and drives the wire to the tile pin, and ``rst_n``'s budget
counts from the ``clk`` port, since it has no port register. The step took 426 s on 4 threads.

::

    u_tile1/clk by clkbuf_macro_u_tile1_clk on clknet_leaf_19_clk, arrival 397.3 ps, target 426.5 ps, 18.8 um away
    u_tile4/clk by clkbuf_macro_u_tile4_clk on delaynet_51_clk, arrival 331.3 ps, target 426.5 ps, 239.9 um away
    [INFO RSZ-0032] Inserted 4278 hold buffers.

That log line undercounts. Counted in ``4_cts.odb`` (cells named ``hold*``), top-cts-2 has 8,309
hold buffers, 8,264 of them HB delay cells, and the repair's own table ends at +1.4% of area, as
the same repair does on the trials below, whose log lines and counts agree. top-cts-1's 8,241 is
its log line, and its database was not kept, so whether hanging the tile buffers at their nodes
changed the number of hold buffers is not known.

The tile pins are now clocked 431 to 540 ps, 4 to 113 ps after their target, where top-cts-1 had
them 100 to 200 ps late. The wire from a node to a tile pin costs about 0.77 ps a micron, not the
0.3 ps that the hook counts, so the two tiles with the longest wires (tile 0 at 181 um, tile 4 at
240 um) are still the latest. Our timing probe on ``4_cts.odb`` (functional constraints,
propagated clocks, placement parasitics, slow corner) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - top-cts-2
   * - hold buffers from repair
     - 8,241 (log line)
     - 8,309 counted (log line 4,278)
   * - register and macro clock latency (ps)
     - 437 to 803
     - 437 to 804
   * - worst setup, functional (ps)
     - -237.4
     - -156.5
   * - setup TNS, functional (ps)
     - -1,856
     - -363
   * - ``rst_n`` into the ``reg_clk`` reset synchronizer (ps)
     - -237.4
     - +283.9
   * - worst hold (ps)
     - +5.8
     - +10.5

The setup misses left are ``scan_out[4]`` (-156.5 ps) and ``scan_out[0]`` (-36.0 ps), whose
tails cross the die to the north edge, the output bank's clock gates on ``p_ready`` (-40.0 ps at
worst, four gates) and ``p_valid`` (-35.9 ps). The spread of the register arrivals is unchanged,
since the tree below the nodes is the stock one. The hook's 0.3 ps a micron should be raised
to about 0.75 in the next pass.

Trials before pass 2
====================

All four trials ran ``make top-cts`` on the placement of run signoff-1 (top-place-4's floorplan), in
scratch build folders, with the constraints and settings of commit d382189 (``rst_n``'s budget
counted from the mean arrival again, read after the tree from ``flow.sdc``). top-cts-6 is the tree
of top-cts-2 unchanged, the baseline for the other three. Figures come from the hook's own lines,
from our timing probe on ``4_cts.odb`` (placement parasitics, propagated clocks, slow corner for
setup, fast for hold), and from a count of the cells named ``hold*`` in ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-6
     - top-cts-3
     - top-cts-4
     - top-cts-5
   * - hold buffers, counted
     - 8,298
     - 11,458
     - 10,736
     - 8,402
   * - worst hold after repair (ps)
     - +5.8
     - -59.7
     - -60.2
     - +3.8
   * - setup TNS after repair (ps)
     - -6,500
     - -5,438
     - -6,493
     - -1,220
   * - worst ``p_ready`` path into a bank gate (ps)
     - -160.7
     - -161.9
     - -160.9
     - -105.9

The worst setup of every trial (-178 to -186 ps) is ``rst_n`` into the ``reg_clk`` reset
synchronizer, a path that sign-off's slack check does not count (row reset_crossing of
tb/pending).

top-cts-3
---------

Three changes at once: the tile wire counted at 0.77 ps a micron in ``cts_post.tcl`` (row
tile_clock_wire of tb/pending), a hold margin of 30 ps (hold -17.0 ps at FF in signoff-1), and
registers more than 40 um from the buffer that drives their leaf (35 of them, such as
``g_tile_reset[4].reset_q_reg``, 136 um away, and the port register
``u_row_stats.stat_accepted_reg``, 138 um away) taken off their leaf and each hung on a buffer of
its own at the registers' median. The hook's lines for the tiles::

    u_tile4/clk by clkbuf_macro_u_tile4_clk on clknet_0_clk, arrival 184.0 ps, target 426.5 ps, 302.1 um away
    u_tile7/clk by clkbuf_macro_u_tile7_clk on delaynet_105_clk, arrival 228.1 ps, target 426.5 ps, 223.8 um away

Counted at 0.77 ps a micron, the cost chose nodes up to 302 um from the tile pins. A BUFx8 then
drives that wire alone: the probe read 203 ps of slew at ``u_tile6/clk`` and the tile's outputs
arriving 83 ps before the hold edge of ``u_row_stats.capture_sums`` at FF. Hold repair stopped at
-59.7 ps (RSZ-0064). The highest register latency at SS fell from 804 to 711 ps, since the 35
lone registers no longer hang on long leaves.

top-cts-4
---------

The same with the tile wire at 0.3 ps a micron again, a hold margin of 20 ps, and each lone
register aimed at its own arrival when that came before the median. The tiles were hung as in
top-cts-2. Hold repair still stopped at -60.2 ps, at ``g_buffer[5].u_buffer.read_select_reg/SI``
(-129.5 ps before repair, 10,432 endpoints), and the crossing from the register port's request
registers into ``reg_clk`` read -174.1 ps.

top-cts-5
---------

A chain of BUFx4f cells in front of the clock pin of each of the output bank's ten clock gates
(``u_p_output.g_bank[*].u_gate``, ``u_gate_meta``, ``u_gate_valid``), added until the gate was
clocked no earlier than 40 ps ahead of the registers' median, so that ``p_ready`` gains the depth
of the gates' subtrees. The tree is otherwise top-cts-6's. The hook's lines::

    u_p_output.g_bank\[0\].u_gate.u_icg/CLK behind 5 buffers, arrival 572.1 ps, median 598.9 ps
    u_p_output.g_bank\[7\].u_gate.u_icg/CLK behind 6 buffers, arrival 572.2 ps, median 598.9 ps
    u_p_output.u_gate_valid.u_icg/CLK behind 0 buffers, arrival 635.8 ps, median 598.9 ps

The ``p_ready`` paths gained 55 ps and setup TNS fell to a fifth, for 104 more hold buffers. They
still miss by 53 to 106 ps in the flow's constraints, which take as the mean arrival for
``p_ready``'s budget a register (``u_p_output.g_entry[3].g_slice[7].slice_q[56]_reg``) clocked
about 70 ps after the median.

Decision
--------

top-cts-3 and top-cts-4 were not adopted: both left hold repair 60 ps short. The lone registers'
clock slew and port skew, the tile wire and the FF hold misses stay listed in tb/pending, and pass
2 (commit d382189) kept the tree of top-cts-2. top-cts-5's buffers in front of the output bank's
gates were adopted after pass 2 had started, in ``cts_post.tcl``; no full pass has run with them.
The register files' grid, the port buffer on ``scan_out[8]`` and the repair margins of 20% for slew
and capacitance went into pass 2.

An earlier version of this record compared these trials with top-cts-2's log line of 4,278 hold
buffers and judged top-cts-5 by it; the counts above replace that comparison.

Trials before the closure pass
==============================

Both trials ran ``make top-cts`` with the spine of ``cts_pre.tcl`` and the balance of
``clock_tree.tcl``. top-cts-8 ran on the placement of run signoff-2 with its constraints. top-cts-10
ran on a placement of the closure pass's inputs (``func.sdc`` with the asynchronous resets, the
M8 pairs, the scan enable tree) and added the delay buffers in front of the ``p_ready`` gates.
Their build folders were on a machine that has since been replaced, so only the figures written
down at the time are left. Figures are from ``clock_report.tcl`` and the hook's own lines, with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (stock tree)
     - top-cts-8
     - top-cts-10
   * - register latency at SS (ps)
     - 406.7 to 699.2
     - 519.5 to 604.5
     - not written down
   * - spread at SS / FF (ps)
     - 292.5 / not read
     - 85.0 / 64.3
     - not written down
   * - port skew SS / TT / FF (ps)
     - 74.1 / 64.7 / 59.9 (routed)
     - 18.0 / 22.2 / 16.8
     - not written down
   * - clock slew at TT (ps)
     - 136.7 (routed)
     - 51.6
     - up to 373 at leaf buffer inputs
   * - hold buffers
     - 8,189
     - 6,947
     - 7,722
   * - worst setup after the tree's repair
     - ``p_ready`` -51.3 ps (routed)
     - ``p_ready`` -51.6 ps
     - setup -8.67 ps (1 endpoint), hold +7.56 ps

In top-cts-10 the ``p_ready`` gates took 4 to 7 delay buffers each and were clocked at 590 to 604
ps against a register target of 588.8 ps. The SRAM and register file pins came within 12 ps of
their target of 518.8 ps, and the tiles at 410 to 451 ps against 416.5 ps (tile 5 at 450.7 ps).
Its slews were high at two kinds of pins. A BUFx8 under ``u_row_stats.clock_capture`` drove 16
leaf buffers over 214 um (373 ps at their inputs), which the split of wide leaf nets in
``clock_tree.tcl`` now breaks into groups of four. The clock gates' enable pins read about 365 ps,
on data nets that the repair after global routing buffers.

Trees of the closure pass
=========================

Run closure-1 (commit c22a9bc) built the tree of top-cts-10 with the split of wide leaf nets
(top-cts-11):
25 split buffers under 8 nets, 52 lone registers with a buffer of their own, the ten gates on
``p_ready`` behind 4 to 7 delay buffers at 593 to 606 ps against a register target of 588.8 ps.
Its ``clock_4_cts.txt``::

    tree buffers 3037, clock gates 110, hold buffers 8097
    corner        min     mean      max   spread  port skew worst port register
    slow        524.8    565.6    666.9    142.0      101.3 u_p_output.g_bank[5].slice_q[90]_reg/CLK (over 55.6)
    fast        330.3    358.5    413.4     83.0       54.9 u_p_output.g_bank[6].slice_q[3]_reg/CLK
    typical     400.7    433.3    504.9    104.2       71.6 u_p_output.g_bank[5].slice_q[90]_reg/CLK (over 55.6)
    clock slew, typical corner: worst 63.7 ps at u_score_input.g_slice[7].slice_q[124]_reg/CLK, 13 of 8413 pins over 60 ps

Hold repair started from 2,833 misses (worst -144.8 ps), against 7,992 on the stock tree, and
ended at +9.3 ps. Clocking the gates at the target put the output bank's registers about 120 ps
after it, which is the port skew of 101.3 ps, and the hold repair's worst endpoints were the scan
links into them. Read in a session of its own on ``4_cts.odb``, ``p_ready`` still missed by 45.8 ps into
``u_p_output.u_gate_valid``, behind two hold buffers (164 ps) that the late gate needed against the
``p_ready`` hold budget, and by 31.4 ps into ``g_bank[4].u_gate``: 185 ps from the pin to the gate's
enable and 88.8 ps of setup on the RVT ICGx1. The mean arrival that the port budgets count from
(``mean_clock_arrival``) read 684 ps at SS with the flow's wire model, against 565.6 ps in the
report with clock wires on M5, and the reference register sat behind delay buffers that scale
about twice as much between FF and SS as the spine does.

top-cts-9 ran on the same placement with three changes, each set on the command line
(``make top-cts CLOCK_TARGET_PERCENTILE=50 READY_GATE_CELL=ICGx2_ASAP7_75t_L READY_GATE_LEAD=60``):
the registers aimed at the median instead of the 90th percentile, so that fewer groups wait
behind long delay chains; the ten gates on ``p_ready`` as LVT ICGx2, for less delay and setup;
and the gates clocked 60 ps ahead of the target, so that their registers land near it.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - closure-1
     - top-cts-9
   * - spread at SS / FF / TT (ps)
     - 142.0 / 83.0 / 104.2
     - 77.5 / 55.6 / 59.9
   * - port skew at SS / FF / TT (ps)
     - 101.3 / 54.9 / 71.6
     - 37.1 / 25.8 / 27.6
   * - hold misses before repair
     - 2,833 (worst -144.8 ps)
     - 2,497 (worst -99.4 ps)
   * - hold buffers
     - 8,097
     - 6,640
   * - worst ``p_ready`` path, own session (ps)
     - -45.8 (``u_gate_valid``)
     - -25.2 (``u_p_output.read_pointer[2]_reg``), -23.6 (``g_bank[0].u_gate``)
   * - clock slew at TT
     - 63.7 ps, 13 pins over 60
     - 63.7 ps, 13 pins over 60

top-cts-9 meets the port skew and spread targets at the tree but leaves ``p_ready`` about 25 ps
short into the bank gates and the read pointer. Moving the gates 25 ps later would put their
registers over the port skew limit again, so the next pass also needs a shorter path from the pin:
the gates and the logic that feeds their enables placed beside ``p_ready``, and the bank's trunk
buffer taken out so that the gate drives its leaves. It was not routed.

Tree of the second closure pass
===============================

Tree trial top-cts-12 (commit 075f864, ``make top-cts`` on the placement of run closure-1, which
is the same database, byte for byte) is the tree of run closure-2. It changes, from closure-1:

- The registers aim at the median arrival (``CLOCK_TARGET_PERCENTILE = 50``), as in top-cts-9.
- The ten gates on ``p_ready`` are SLVT ICGx3, each driving its leaf buffers directly, without the
  BUFx4f trunk that closure-1 put in front of them. In closure-1's routed database (the flow's own
  extraction) an RVT ICGx1 with the trunk put the bank's registers 176 ps after the gate, and the
  gate's setup from a 163 ps enable slew was 87.9 ps.
- The gates' registers (the bank behind the P pins) aim 30 ps after the target
  (``READY_BANK_LATE``), and the read pointer, which ``p_ready`` feeds directly, 40 ps after it
  (``READY_REGISTER_LATE``). In closure-1 the P pins had 28.5 ps left at worst with the bank
  117 ps after the mean arrival, and the read pointer's worst path out of it 53.7 ps.
- A clock net whose worst load reads over 55 ps of slew at the tree is split in two. The rule
  was meant for the leaf of 15 registers under ``u_score_input.g_slice[7]`` that broke the clock
  slew limit in closure-1 (66.6 ps at the tree in top-cts-9), and took 18 nets between the spine
  and the leaves as well: 26 nets split in all, with 59 buffers, against 8 nets and 25 buffers.
- The flow's constraints (``flow.sdc``, not sign-off's) carry 25 ps more setup uncertainty at the
  clock pins of the cells that ``p_ready`` reaches, since sign-off read closure-1's worst
  ``p_ready`` path 20.1 ps worse than the flow's own extraction of the same layout, and 15 ps more
  hold uncertainty at the tiles' clock pins, since flat timing read the path into
  ``u_tile0/rst_n`` 12.9 ps worse than the top did with the tile's view.

Its ``clock_4_cts.txt``::

    tree buffers 2674, clock gates 110, hold buffers 6728
    corner        min     mean      max   spread  port skew worst port register
    slow        505.6    535.5    624.6    119.0       39.1 u_row_stats.capture_sums[85]_reg/CLK
    fast        319.0    339.8    387.8     68.8       25.7 u_score_input.g_slice[3].slice_q[0]_reg/CLK
    typical     387.3    410.4    472.7     85.4       30.0 u_score_input.g_slice[3].slice_q[0]_reg/CLK
    clock slew, typical corner: worst 49.1 ps at u_score_input.g_slice[7].slice_q[116]_reg/CLK, 0 of 8413 pins over 60 ps

The gates on ``p_ready`` were clocked at 513.8 to 527.9 ps, their registers at 587.6 to 605.5 ps
against 585.8 ps, and the read pointer at 590.2 to 597.8 ps against 595.8 ps. The tiles came within
13.2 ps of their target of 383.4 ps, and the SRAM and register file pins within 15.7 ps of 485.8 ps.
The spread at SS, 119.0 ps, holds the planned offsets of the bank and the read pointer.

Hold repair started from 2,676 misses (worst -110.2 ps) and ended at +8.8 ps after legalisation.
Setup after the tree's repair read -10.9 ps in the flow (5 endpoints), counting the 25 ps of the
flow's own margin on ``p_ready``. Read in a session of its own on ``4_cts.odb`` with the flow's
constraints (``runs/reports`` has no copy; the figures are from that probe): the bank gates'
enables -9.6 ps at worst (+15.4 ps without the flow's margin), the read pointer +2.2 ps (+27.2),
``scan_out[4]`` -4.0 ps on a 346 ps wire from the tile's output buffer to the pin, which global
routing's repair has still to buffer, ``u_score_input.g_slice[7].u_gate`` -8.8 ps on its enable,
and ``u_tile0/scan_en`` -2.8 ps, which the flow times from the clock edge while sign-off holds
``scan_en`` at 0 in ``func``. The P pins had 128.9 ps left and the tiles' ``rst_n`` hold +8.8 ps
with the flow's 15 ps added (+23.8 ps without).

Tree trial top-cts-14 (commit 2a5369f, ``make top-cts`` on the same placement) differs from
top-cts-13 only in ``flow.sdc``'s 15 ps of extra hold uncertainty on the 4,154 registers that the
tiles' outputs reach, which flat timing in closure-2 asked for. Hold misses before repair rose from
2,677 to 4,840 and the hold buffers from 6,751 to 8,248; setup after the tree's repair stayed at
-10.9 ps (flow) and the worst hold at +8.8 ps. It was not routed.
