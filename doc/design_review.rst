===========================
Spadefish-SMX design review
===========================

The architecture and then the plan were reviewed against the requirements by working concrete
cases through them. Each finding below comes with the case that fails. A serious finding gives a
wrong result, a lost transfer or a deadlock. A minor one misses a target or a budget. The runs
named are runs of the top-level testbench, the reference model's test and the flow.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 25 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall that reaches the read stage on the freeze edge loses one chunk and repeats another.
     - ``p_ready`` drops for one cycle inside a key tile after a read was issued. The SRAM reads
       again on the freeze edge or drops its output, and the tiles see chunks 0, 1, 2, 3, 5, 5, 6.
       The statistics reads fail the same way.
     - serious
     - A read is issued only when its data will be taken at the next edge. The read control uses
       S_pre and the stages use S one edge later.
     - ptoggle and stalls runs, P and statistics compared with the model
   * - R2
     - Handshake outputs stay asserted through a reset behind a closed clock gate.
     - ``p_ready`` is low with ``p_valid`` high and ``rst_n`` is asserted for 16 cycles.
       ``p_valid`` stays high, and the first beat after ``p_ready`` rises comes from the aborted key
       tile. ``reg_ack`` does not see ``rst_n`` at all.
     - serious
     - Each handshake output is ANDed after its flop with its domain's synchronized reset, the
       reset opens the clock gates of synchronously reset flops, and ``reg_ack`` also sees ``rst_n``
       synchronized to ``reg_clk``.
     - core_reset run (``rst_n`` in mid-traffic with ``p_ready`` low) and reg_reset run, each with
       an access in the first cycle after the release
   * - R3
     - Scores outside +/-255 give P without a sum, or overflow the sum.
     - A row of scores at -300 gives M = -255 and P = 2^-45, which the sum drops to a row sum of 0.
       A score of 260 gives P = 32, and sixteen of them need 10 integer bits.
     - serious
     - Finite scores saturate to +/-255, negative infinity is a mask, and positive infinity, NaN
       and a fully masked row have defined results.
     - specials run and the model test
   * - R4
     - A stall made from ``p_ready`` alone deadlocks and freezes the last statistics.
     - After an idle gap the output bank is empty and the receiver waits for ``p_valid`` before it
       raises ``p_ready``. No beat can arrive. The same stall holds the merge of row 127 after the
       last P beat.
     - serious
     - The bank's enable is ``p_ready | !p_valid``, the stall comes from the skid FIFO occupancy,
       and the sum and statistics stages run on their valid bits.
     - lazy run (``p_ready`` only after ``p_valid``, and held low after the last P beat of a query
       block while every statistics word is expected)
   * - R5
     - Row boundaries do not reach the tile running sum or the max merge.
     - Row 4 ends with a tile sum of 3.0 and row 5's first chunk has a shift of 0. The tile adds row
       5 onto row 4. The merge for row 5's first chunk needs row 5's stored maximum, which nothing
       brings to the max unit.
     - serious
     - The broadcast carries the half bit, the tile loads on half 0 and hands its sum out after
       half 1, and the stored maximum and sum are read with the half-0 buffer read.
     - rows run (equal maxima and shift 0 across rows and key tiles)
   * - R6
     - The kit's SRAM simulation models do not match the macros.
     - The 256x128 model ORs a write into the old word, so the third key tile written to a set reads
       as tile 0 OR tile 2. The register file model has single-port pins.
     - minor
     - The project has its own models with the LEF's pins, a plain overwrite and X on a read that
       is not enabled.
     - workload run, which writes each set at least three times
   * - R7
     - 6 or 7 lanes cannot meet 256 cycles per key tile.
     - 16,384 scores at 48 per cycle take 341 cycles, and at 56 per cycle 293.
     - minor
     - ``LANES`` is fixed at 8. The specification gives the target of ``16,384 / (LANES x 8)``
       cycles for other widths, and the gearbox they need is not built.
     - workload run (``FIGURE tile_cycles`` and ``FIGURE lanes``)
   * - R8
     - The set swap has no spare cycle.
     - If a key tile's first read comes one cycle later than the cycle after its last write is
       captured, a key tile takes 257 cycles.
     - minor
     - The specification fixes the swap cycle of the reads and of the writes.
     - workload run of at least eight back-to-back key tiles, which must report 256
   * - R9
     - ``p_ready`` misses timing when pinned at one end of the P bits.
     - The P bits span about 438 um. From one end the enable tree needs more than the 356 ps left
       after the 720 ps budget and misses by about 50 ps at LVT.
     - minor
     - ``p_ready`` is pinned at the middle of the P bits with the output bank's control flops.
     - flow run, placed timing of the ``p_ready`` paths at the slow corner; routed, sign-off
       (run signoff-1) read -56.3 ps into the output bank's clock gates, which the tree
       clocks 158 ps before the mean arrival, and run signoff-2 -51.3 ps, so the finding stays
       open
   * - R10
     - The IR split gave the slack to the tile, while the top carries the SRAMs.
     - The tile's own drop is about 0.1 to 0.2%. The top feeds 84 mW of SRAMs, about 2.9 W/mm2
       over the SRAM bands, which needs about 2.4% or more.
     - minor
     - 2.7% for the top and 0.3% for the tile, denser M8 and M9 straps over the SRAM block (M9 is
       at half pitch there, M8 not yet), and the bump model of the specification (section "Bump
       model"): a staggered array of 16 um pads, 43.2 x 50 um per rail, that feeds M9 at 63 VDD
       and 56 VSS points.
     - ir check of the top's sign-off run, fed at the bump model's points (run signoff-1: 6.62%
       on VDD and 5.48% on VSS at a register file; run signoff-2, with M6 and M7 straps over the
       register files: 4.60% and 4.73%, so the finding stays open), and of the tile's sign-off run
       (0.084%)
   * - R11
     - The top exceeds its estimate of 14,000 cells.
     - Port registers (about 2,080 flops), the skid FIFO (at least 2,080 flops), port buffers
       (about 2,230) and SRAM hold buffers pass 14,000 before the max unit and the merge.
     - minor
     - The specification carries about 22,000 cells.
     - flow run, cell counts at the first synthesis and after placement

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 25 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Gating an SRAM's clock to hold a stalled read loses writes.
     - A statistics bank is read and written in one query block. A merge write that lands during a
       stall is dropped, and the next key tile merges the row with stale data. The score buffer
       macro is single-port, and the first writes of key tile k+2 go into the set whose last read of
       key tile k has just been issued. A stall there drops beats that were already taken.
     - serious
     - The option is removed. Reads are issued with the stall one cycle earlier (S_pre), and a
       set's writes start only after its last read has been issued.
     - stalls and ptoggle runs, statistics and P compared with the model, and a testbench assertion
       that every SRAM read's data is taken at the next edge
   * - R13
     - A tile's row sum can be exactly 16.0, above the stated bound of "below 16".
     - A row of 128 zero scores gives P = 1.0 for all its scores and 16.0 (2^28) in each tile,
       which wraps to 0 in 28 bits.
     - serious
     - The bound is at most 16.0 inclusive. The running sum and the tile's row-sum output have 29
       bits (5 integer, 24 fraction).
     - specials run (zero rows, row sum 128.0) and the model test
   * - R14
     - The statistics readout can be overwritten by the query block after next.
     - Query blocks of one key tile each, with ``stat_ready`` held low. Block n+2 uses the bank of
       block n, and its merges write rows of block n that have not been read out.
     - serious
     - The buffer read of a key tile with ``first`` waits until its bank has finished its readout.
     - stalls run with ``stat_ready`` held low across query blocks of one key tile
   * - R15
     - NaN has no defined result.
     - A NaN (``16'h7FC0``) decoded as a normal number has e = 255 and saturates to +255. It becomes
       the row maximum, so a score of 0 in the same row gets P = 2^-255, which flushes to 0.
     - serious
     - A NaN is a masked lane (P = 0, out of the maximum) and sets ERROR.nan.
     - specials run and the model test
   * - R16
     - The first key tile after a core reset can merge with stale statistics.
     - ``rst_n`` is asserted in the middle of a query block and the source carries on with
       ``score_first = 0``. The merge reads a bank that the reset does not clear, holding the
       aborted block's rows, or X after power-up.
     - serious
     - The first key tile after a core reset is treated as first, with ``p_first = 1`` and bank
       parity 0.
     - core_reset run
   * - R17
     - The statistics macro has two clock pins that its kit model lacks.
     - ``fakeregfile_128x64`` has ``rclk`` and ``wclk`` in its LEF and Liberty, but the kit's
       simulation model has one clock. A wrapper written to the kit's model leaves one clock pin
       open, so that port never clocks, while the RTL simulation still passes.
     - minor
     - The wrapper ties ``rclk`` and ``wclk`` to ``clk``, both pins are sinks of the register
       tree, and the project's model has both clocks.
     - workload and rows runs on the netlist, statistics compared with the model
   * - R18
     - The order between the P port and the statistics port was not stated.
     - With ``p_ready`` low after the last P beat of a query block, the merges run on, so the 128
       statistics words can be offered while the block's last P beats wait in the skid FIFO.
     - minor
     - The interface states that the two ports have no order between them.
     - lazy run
   * - R19
     - After ``reg_rst_n`` alone, a stale completion can acknowledge an access that never took
       place.
     - ``reg_rst_n`` is pulsed for one ``reg_clk`` cycle just after a write completed on ``clk``.
       The next write starts in the first ``reg_clk`` cycle after the release. The completion
       synchronizer has no reset and still shows the old completion, so ``reg_ack`` rises and the
       new write is never carried out.
     - serious
     - After its reset the ``reg_clk`` side passes no request to ``clk`` until it has seen the
       completion low.
     - reg_reset run, access in the first ``reg_clk`` cycle after the release, checked by reading
       back
   * - R20
     - A core reset can leave a read acknowledged with data from before the reset.
     - A read of KEY_TILES (value 5) is carried out on ``clk`` and ``rst_n`` is asserted before
       ``reg_ack`` rises. If the reset only masks ``reg_ack``, its flop still holds the
       acknowledge, and after the release ``reg_ack`` rises at once with 5 while the register
       reads 0.
     - minor
     - The core reset on ``reg_clk`` clears the acknowledge state as well as masking ``reg_ack``,
       so the held request is carried out after the release.
     - core_reset run, register read pending across the reset, post-reset value expected
   * - R21
     - A key tile after a last key tile that lacks ``first`` collides with a running readout.
     - Query blocks n and n+1 of one key tile each, ``stat_ready`` held low, then a key tile with
       ``score_first = 0``. It uses the bank of block n without waiting, reads it for its merges and
       writes rows that have not been read out.
     - minor
     - Fixed. The buffer read of every key tile, not only one with ``first``, waits until its bank
       has finished its readout, which changes nothing for well-formed traffic.
     - stat_hold run, for a first key tile and, after a reset, for a key tile without ``first``
       after two blocks of one last key tile each with ``stat_ready`` held low

Closure
=======

The layout of run signoff-2 (commit d382189) was read with its layout pictures, clock reports,
worst paths and pending list. Each finding below names the case that failed there, the fix, and
the run that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 27 25

   * - ID
     - Finding
     - Failing case (run signoff-2)
     - Fix
     - Run
   * - C1
     - The top's clock tree is the tree builder's own, not the planned one.
     - Register latency 406.7 to 699.2 ps at SS (292.5 ps spread), 8,189 hold buffers, port skew
       74.1 ps against 55.5 ps, clock slew 136.7 ps against 60 ps, tiles clocked up to 113 ps
       after their target (tile_clock_wire), the output bank's gates clocked ahead of the mean.
     - ``cts_pre.tcl`` lays a spine of BUFx12f from the north ``clk`` pin down the central
       channel with four row taps and takes the macro clock pins off; ``clock_tree.tcl`` splits
       wide leaf nets by location, gives lone registers a buffer beside them, balances the sink
       groups to one target, hangs each SRAM and register file pin on a buffer of its own 70 ps
       ahead and each tile pin ahead by the tile's insertion delay. ``clock_report.tcl`` writes
       the figures per corner.
     - Open after closure-1: SS spread 147.3 ps, port skew 96.4 / 57.7 / 71.5 ps at SS / FF / TT, clock slew 66.1 ps at TT (13 pins), 8,979 hold buffers, since the output bank's registers sit behind gates clocked at the target (C2). Tree trial top-cts-9 met the spread and port skew at the tree (77.5 ps, 37.1 / 25.8 / 27.6 ps) but was not routed.
       Closed in closure-2 (sign-off ``clocks`` passes): the registers aim at the median arrival, the bank's gates drive their leaves directly, and clock nets over 55 ps of slew at the tree are split. Routed, the flow's report reads SS spread 94.8 ps, port skew 37.7 / 25.9 / 27.9 ps at SS / FF / TT, clock slew 52.5 ps at TT (no pin over 60), 7,760 hold buffers; the tiles' pins sit 164.7 to 188.5 ps and the SRAM pins 70 to 93 ps ahead of the register mean at SS. closure-2 started from closure-1's placement, so a clean run has still to show it.
       Open again in closure-4, a clean ``make signoff`` of dc0b2bc: port skew 67.2 / 51.8 / 41.7 ps at SS / TT / FF routed (59.8 ps at SS at the tree), at ``u_p_output.p_row[0]_reg``, since the bank on ``p_ready`` aims 40 ps after the median while the limit counts from the mean, which lay 15 ps under the median, and the delay rounds had not settled (``runs/closure-4.rst``). The tree now ends with a round that holds the port registers within 42 ps of the mean at the tree: trial closure-5 read 41.4 / 27.4 / 31.5 ps at SS / FF / TT there and 45.1 / 34.5 / 38.1 ps routed, and a sign-off of its clocks group passed on that layout (``runs/closure-5.rst``); no clean ``make signoff`` has used it yet.
       Closed in closure-6, a clean ``make signoff`` of e7315e1 with the tree's round on the port registers (c4c814e): sign-off's ``clocks`` passes at both levels, closed and recovered; the flow's routed report reads port skew 49.7 / 40.7 / 43.5 ps at SS / FF / TT and an SS spread of 136.9 ps, with 9,682 hold buffers counted (``runs/closure-6.rst``). The spread stays over the 100 ps aim, since the macro pins are clocked 61 to 101 ps ahead of the mean at SS by plan and the rest was not separated.
       Open again in closure-8, a clean ``make signoff`` of 08e6856 with the port aim at 34 ps: port skew 59.4 ps at SS on one register, ``u_row_stats.capture_sums[175]_reg``, which is a port register only through a scan port; the tree's round left every scan port out and never saw it (33.9 ps at its end, 41.2 ps in the tree's report), and its routed leaf wire added about 30 ps. a3c30aa counts the chains' ends in the round, and 3ab8e7b adds a port skew round to the routed ECO that swaps the clock buffers of late port registers to a faster flavour (trial closure-8b in ``runs/closure-8.rst``); row ``port_skew``.
       Closed in closure-9, a clean ``make signoff`` of fb7d9bf: the ECO's port skew round swapped ``clkbuf_leaf_13_u_row_stats.clock_capture`` and ``clkbuf_split_15`` to SLVT (56.7 to 40.9 ps on the extracted wires), and sign-off reads port skew 43.5 / 36.7 / 33.9 ps at SS / TT / FF and clock slew 51.1 ps; ``clocks`` passes at both levels, closed and recovered (``runs/closure-9.rst``). The tree's round with the chains' ends counted removed the same six delay buffers as closure-8's, so the tree is closure-8's; its SS spread, 83.3 ps routed, is under the 100 ps aim.
   * - C2
     - ``p_ready`` misses setup into the output bank's clock gates.
     - -51.3 ps at SS in the top's run (8 endpoints), -83.0 ps in flat timing: the gates were
       clocked ahead of their registers by their own delay and subtree.
     - The gates' subtrees are rebuilt as a trunk and leaves of 32 registers, and each gate gets
       delay buffers in front of its clock pin until it is clocked at the registers' target
       (``READY_GATE_LEAD`` = 0).
     - Open after closure-1: -7.3 ps at SS in the top's run (3 endpoints, into ``u_p_output.read_pointer[2]_reg``), -21.6 ps in flat timing (from -83.0 ps), into the same register and the bank gates 4 and 0.
       Met in the top's sign-off in closure-2: the gates are SLVT ICGx3 that drive their leaves without a trunk, the bank aims 40 ps after the register target (its registers landed 33.8 to 49.7 ps after it at the tree) and the read pointer 40 ps, the four far gates get a repeater on their enables, and the flow carries 25 ps of setup margin on the cells that ``p_ready`` reaches. The flow's own routed report reads the worst gate enable +4.6 ps without that margin; flat timing: see runs/closure-2.rst.
       Met in closure-4, a clean run: setup +25.0 ps at SS after the ECO in the flow's view and met in the sign-off; flat timing +23.4 ps at SS. The same run read hold -1.6 ps at FF on ``p_ready`` into the meta gate's enable, which stood 101 ps after the input's reference pin (row ``ready_meta_hold``), the late gate of C1's port skew.
       Met in closure-6, a clean run: no ``p_ready`` path among the sign-off's misses, and no hold miss on it at any corner. The one setup miss of that run is ``stat_ready`` into a skid gate of the row statistics, -20.4 ps at SS (-19.5 ps flat), through two delay cells that the flow's hold margin on the inputs had added; aa8187b leaves ``stat_ready`` out of that margin (row ``stat_ready_setup``).
       Met in closure-8, a clean run with aa8187b and 08e6856: setup +21.5 ps at SS in the closed top's sign-off and in flat timing, hold met at every corner, ``p_ready`` and ``stat_ready`` among no misses. The recovered top misses setup -31.9 ps at SS from ``score_valid`` through cells that the recovery swapped to RVT (row ``recovered_input_setup``); fe514cb keeps those paths' flavours.
       Met in closure-9, a clean run of fb7d9bf: setup +21.5 ps at SS closed and +10.8 ps recovered in the top's sign-off, +21.5 and +10.1 ps in flat timing; no ``p_ready``, ``score_valid`` or ``stat_ready`` path is among the worst.
   * - C3
     - ``rst_n`` is timed as an input synchronous to ``clk``.
     - Its 555.5 ps input delay and the crossing bound left its path into
       ``u_core_reset_reg_sync`` 94.2 ps short (recovery at SS), -125.8 ps in flat timing.
     - ``rst_n`` and ``reg_rst_n`` enter only the reset synchronizers, so ``func.sdc`` times them
       as asynchronous inputs: no input delay, ``set_max_delay -ignore_clock_latency`` of one
       period from the pins, hold false; the sign-off configuration lists them as a reset crossing.
       ``gate.tcl`` fails a stage whose constraints leave such an input without a bounded path.
     - Closed in closure-1: recovery met at every corner, crossings, sdc and exceptions pass; flat timing no longer reads the reset path among its worst.
   * - C4
     - The scan enable has no planned buffer tree.
     - 107 slew misses at SS, worst 390.2 ps on ``scan_en``'s net; 31 at TT, 17 at FF.
     - ``scan_enable_tree.tcl`` (after global placement) replaces the placer's buffers on
       ``scan_en`` by a tree built by location: at most 20 sinks on a BUFx4f leaf, nodes of 8
       BUFx8 (584 buffers for 8,525 sinks).
     - Closed for the scan enable in closure-1: no pin of its tree is over a limit at any corner. Two other pins stay over the slew limit (row spadefish_smx:electrical).
       Closed in closure-2: sign-off ``electrical`` passes, with the slew margin of the repair after global routing at 30% and the routed ECO's slew swaps (4 drivers).
   * - C5
     - The routed ECO rerouted the whole design.
     - top-eco-1 stopped at 438,354 violations; hold -5.9 ps at SS, -3.8 ps at TT, -5.5 ps at FF
       stayed in the layout.
     - ``eco.tcl`` fixes the last slew and hold misses on the routed, filled database by Vt swaps
       alone, on the same footprint, so that no net is routed again; it runs as stage
       ``5_4_eco`` of ``make top-route``. In trial top-eco-5 on signoff-2's layout it took hold to
       +9.1 ps at SS and +3.2 ps at FF with 16 swaps.
     - Closed at both levels in closure-1: 150 swaps (26 for slew, 124 for hold), hold met at SS, TT and FF in both modes; LVS and routing pass on the swapped layout; flat timing still reads -2.2 ps of hold at FF inside ``u_tile0`` (``stage_valid[1]_reg``), which stays open.
       Open again in closure-2: after 377 swaps (a setup round added, hold margin 10 ps) the top's sign-off reads hold -0.6 ps at FF in both modes on one path, ``u_tile6/sum_out[11]`` into ``u_row_stats.capture_sums[185]_reg/D``, whose cells have no slower flavour left; setup is met at SS.
       Still open: flat timing reads that path -10.0 ps, 9.7 ps worse than the top's run with the tile's view (``runs/closure-3.rst``). Run closure-3 repaired it with 15 ps more hold uncertainty at the registers behind the tiles, which took their scan-in paths along (1,861 hold endpoints after global routing, 65 minutes of repair) and did not reach sign-off in its session; the flow now gives the tiles' arcs 6% more early derate instead, which reads that path -10.9 ps on closure-2's layout, and no run has used it yet. The ECO also has a clock round that slows the private clock buffers of gates still short of setup (trial top-eco-6).
       In closure-4, a clean run with the derate: the ECO took 3 minutes (8 slew, 561 hold swaps), the top's sign-off reads no hold miss from the tiles' outputs, and flat timing reads hold -0.1 ps at FF in func (-10.0 ps in closure-2) and -2.1 / -2.3 ps at FF / SS in shift, whose endpoints were not read. One sign-off hold miss stays, -1.6 ps on ``p_ready`` (C2), and one slew miss, 328.8 ps at SS on ``_35656_/D`` behind a BUFx2 already SLVT, which a flavour swap cannot fix (row ``slew_sized_driver``).
       In closure-6 the stage runs in two sessions (e7315e1): ``eco.tcl`` swaps flavours (5 for slew, 549 for hold) and chooses on the extracted wires the edits that swaps cannot make, a BUFx4 for ``place11096`` and 74 delay cells; ``eco_route.tcl`` makes them on a fresh read and routes the 109 nets they touch. That routing read 581 and 496 violations in two passes and stopped in the third on DRT-1231 on an untouched net, so the stage kept the swaps alone; the top's sign-off then read no hold miss at any corner and the same slew (330.3 ps). aa8187b routes again after such a stop with that net's wires destroyed, as 'signoff help closing' says, and gives delay cells only to the flow's hold misses; row ``slew_sized_driver`` stays open until a run routes the edits.
       Closed in closure-8, a clean run of 08e6856, whose ECO routes every signal net again from its guides: 45,934 nets routed to 0 violations in 36 minutes, the BUFx4 on ``place11096`` in the layout, sign-off's ``electrical`` passes, and hold and setup are met at every corner in both modes in the top's sign-off and in flat timing (hold +6.7 ps at FF).
       Still closed in closure-9: 0 router violations after routing 45,934 nets again, hold met at every corner in both modes at both levels, closed and recovered, and in flat timing (+6.7 ps at FF in func).
   * - C6
     - The top's static IR drop at the register files is over its limit.
     - VDD 4.60% and VSS 4.73% against 2.7%.
     - The M8 straps go in pairs every 10 um, aligned under the bump rows (``pdn.tcl``); the
       drop is traced layer by layer (``scripts/ir_trace.py``, runs/spadefish_smx-ir.rst). Trial
       ir-2 on signoff-2's layout read VDD 2.23% and VSS 1.95%.
     - Closed in closure-1: static drop 2.13% on VDD and VSS against 2.7%, traced in runs/spadefish_smx-ir.rst.
   * - C7
     - Three test gaps stood on the pending list.
     - missing_first_after_last, counter_wrap and scan_shift_build had no run.
     - The stat_hold run sends a key tile without ``first`` after a last one; tests/counter_wrap
       preloads the 32-bit counters near their wrap (and fails with a planted fault);
       tests/scan/run.sh verilates the tile once before a parallel compile.
     - Closed: the stat_hold and counter_wrap runs pass in ``make check`` and in sign-off's bench; the scan shift passed through all 9 chains of the top and the tile's chain in closure-1's ``make signoff``, and the tile chain with a skipped flop failed, as it must.
   * - C8
     - The Vt swap for leakage sat in the route stage.
     - The routed databases of signoff-2 were not the closed design but the recovered one.
     - ``make tile-recover`` and ``make top-recover`` are stages of their own after the routed ECO
       and are not part of ``make signoff``.
     - Closed: closure-1 ran no recovery; trial vt-tile-2 ran it on closure-1's tile.
       The recovered levels are finished in a flow variant of their own and signed off under the levels' names against the closed layouts (``[frozen]``); ``make signoff`` now runs closure and recovery in one pass. Trial vt-tile-3: the recovered tile SIGNOFF PASS, also with ``--release``; trial vt-top-5 ran the top's recovery and every recovered step on closure-2's top, which is not closed (``runs/leakage-recovery.rst``).
       In closure-9 both recovered levels end SIGNOFF PASS under the levels' names, with ``frozen`` passing (0 cells moved, 14,201 and 32,582 resized), and ``--release`` passes on both (``runs/release-1.0.rst``).

Release 1.1
===========

The cases of the DUPLICATE register and of the new ID value are listed the same way. The runs
named are runs of the 1.1 bench, the patched copy that ``make eco-sources`` builds in
``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 7 25 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A later duplicate overwrites DUPLICATE.
     - A key tile repeats (40, 1) and then (0, 0) while ERROR.duplicate stays set. A register
       loaded by every duplicate names (0, 0), so software finds the last fault, not the first.
     - minor
     - DUPLICATE loads only while ERROR.duplicate is 0, apart from the clearing edge of E2.
     - error_edge run: in the sweep of key tile 3 the repeat of (0, 0) arrives over the repeat
       before it, and DUPLICATE must keep the earlier beat
   * - E2
     - A clearing write that meets a new duplicate at one edge leaves DUPLICATE empty or stale.
     - DUPLICATE holds one repeat, and the write of 1 to ERROR.duplicate lands on the edge where
       the next repeat sets the bit. The bit stays 1, but a register that lets the clear win, or
       loads only while the bit is 0, reads 0 or the old beat.
     - minor
     - The set wins for the register as for the bit, and DUPLICATE takes the new beat.
     - error_edge run: the 12 clear trials of key tile 2 around the edge of the access, with
       DUPLICATE read after each, and in each sweep key tile a clear placed on the edge of a repeat
       while DUPLICATE still holds the repeat before it
   * - E3
     - DUPLICATE does not load at the edge of the bit.
     - A register loaded from a delayed copy of the duplicate pulse reads 0 for a cycle after
       ERROR.duplicate reads 1, and a clear in that cycle leaves it set with the bit clear.
     - minor
     - DUPLICATE and ERROR.duplicate load at the same edge.
     - error_edge run: in each sweep key tile DUPLICATE is read at the edge of the access for a
       repeat that sets the bit one edge earlier and for one that sets it at that edge
   * - E4
     - The fields of DUPLICATE are not in the order of the buffer address.
     - The buffer address is ``{row, half}`` and DUPLICATE is ``{valid, half, row}``. A register
       loaded straight from the address reads (9, 1) as 0x113 instead of 0x189.
     - minor
     - The fields are placed as the specification gives them.
     - error_edge run, where every (row, half) passes through DUPLICATE once in the sweep, and the
       specials, regs and core_reset runs
   * - E5
     - A reset does not reach DUPLICATE, or ``reg_rst_n`` disturbs it.
     - ``rst_n`` is asserted in mid-traffic after a repeat. A register behind a clock gate that the
       reset does not open keeps the old beat, and the first read after the release returns it.
     - minor
     - DUPLICATE is reset by ``rst_n`` like ERROR and does not see ``reg_rst_n``.
     - core_reset run (a repeat planted in the key tile that the reset aborts, a read of DUPLICATE
       acknowledged when ``rst_n`` falls, a read from the first ``reg_clk`` cycle after the release
       that must give 0), regs run (``rst_n`` at idle), reg_reset run (DUPLICATE kept across
       ``reg_rst_n`` and read from the first ``reg_clk`` cycle after its release)
   * - E6
     - Other writes clear DUPLICATE, or a write of 1 to ERROR.duplicate does not.
     - A clear that misses DUPLICATE leaves it valid with the bit at 0. A write of ERROR with bit 2
       at 0, or a write to 0x1C itself, that clears or loads DUPLICATE loses the first fault.
     - minor
     - Only a write of 1 to ERROR.duplicate clears DUPLICATE, which is read-only.
     - specials and error_edge runs (DUPLICATE read after each clear), regs run (writes to 0x1C
       at reset and with DUPLICATE set, a write of ERROR with bit 2 at 0, and the unmapped
       addresses around 0x1C read while DUPLICATE is set)
   * - E7
     - Software cannot tell release 1.1 from 1.0.
     - ID reads 0x534D5801 in both.
     - minor
     - ID reads 0x534D5802, whose low byte is the revision.
     - regs and reg_reset runs
