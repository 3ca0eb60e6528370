=========================================================
Trial closure-5: the top's tree with the port-register round
=========================================================

Trial closure-5 builds the tile and the top from a clean checkout of commit dc0b2bc into an empty
build folder up to the top's placement, with the settings of ``make signoff``, and the top's
clock tree at commit c4c814e, which changes only the tree's balance (``clock_tree.tcl``) and its
setting ``PORT_SKEW_AIM``. Its inputs up to placement are those of run closure-4, so its tree can
be set against closure-4's. It is a trial: it is not a ``make signoff`` and signs nothing off.

Steps
=====

Started at 14:16 UTC on 22 December 2026 on the machine that replaced closure-4's, in a build
folder of its own, beside nothing but a CI check of the repository: tile and top to placement
14:16 to 14:47, the top's tree 14:47 to 14:55, global routing and its repair 14:55 to 15:12.
Detailed routing on 14 threads, the fill and the routed ECO ran 15:30 to 16:04 (detailed routing
32 minutes, 0 violations, no antenna violation), the finish 16:04 to 16:21, and ``signoff run signoff/spadefish_smx.toml --only
slack,clocks,electrical --out build/signoff/trial`` 16:23 to 16:37.

Results
=======

From the tree's log and the flow's clock report at the tree (placement estimate), excerpts in
``runs/reports/closure-5_clock_4_cts.txt`` and ``runs/reports/closure-5_tree_grt.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-4 (dc0b2bc)
     - closure-5 (c4c814e)
   * - port skew at the tree, SS
     - 59.8 ps (``g_bank[6]``)
     - 41.4 ps (``u_p_output.p_row[0]_reg``); FF 27.4 ps, TT 31.5 ps
   * - the tree's own port figure (late rise, SS) before and after the port round
     - n/a
     - 64.3 ps before, 40.8 ps after: delay buffers removed: 4 in round 0, 1 in round 1; none
       padded; no late group without a delay buffer; the worst moved from ``g_bank[6]``'s gate
       to ``u_gate_meta``'s
   * - register mean at the tree, SS (clock report)
     - 540.4 ps
     - 539.4 ps; spread 112.4 ps (508.1 to 620.4 ps)
   * - the p_ready gates' registers (late rise, SS)
     - bank aimed at 595.7 ps
     - 590.5 to 610.3 ps for the eight bank gates, 618.0 ps for ``u_gate_meta``, against the
       tree's mean of 577.5 ps on the same measure
   * - hold buffers at the tree
     - not read
     - 4,526 inserted by the tree's repair; 6,956 in the clock report's count
   * - global routing
     - no overflow
     - no overflow (14.18% usage)
   * - setup after the repair at global routing (flow's view, with its 25 ps more uncertainty on
       the cells that ``p_ready`` reaches)
     - not read
     - -7.8 ps on ``u_p_output.g_bank[0].u_gate.u_icg/ENA``, 4 endpoints (45 before repair);
       closure-3 read -25.8 ps on the same pin
   * - hold after the repair at global routing
     - not read
     - met with the 10 ps margin after 437 buffers (402 endpoints); closure-3 needed 1,223

The round does what it was written for at the tree: port skew at SS falls from 59.8 ps to 41.4 ps
against 55.5 ps, with the bank's registers still 13 to 40 ps after the mean; at global routing ``p_ready``'s
worst gate enable reads 7.8 ps short in the flow's view, which carries 25 ps more setup
uncertainty there (the slack without it was not measured). Whether it holds after routing
(closure-4 read 7.4 ps more routed than at the tree) and whether it closes the hold into
``u_gate_meta``'s enable (row ``ready_meta_hold``) is for a routed run; neither is shown here.

Routed
======

The routed ECO (``runs/reports/closure-5_eco.txt``), in the flow's view with its own extraction:
before its swaps setup +18.2 ps and hold +6.3 ps at SS, hold -18.0 ps at FF; after 7 slew swaps
and 506 hold swaps, setup +5.9 ps and hold +18.0 ps at SS and hold -7.1 ps at FF, 236 endpoints
still under its 10 ps margin (closure-4: setup +25.0 ps, hold -6.0 ps at FF after its swaps).
The slew on ``_35656_/D`` came back as in closure-4, 328.7 ps at SS against 320 ps, behind the
same BUFx2 already SLVT (row ``slew_sized_driver``): the miss repeats on a placement of the same
inputs and needs a larger driver.

The flow's routed reports (``runs/reports/closure-5_clock_6_final.txt``,
``runs/reports/closure-5_timing_6_final.txt``): port skew 45.1 / 34.5 / 38.1 ps at SS / FF / TT
(closure-4: 67.2 / 41.7 / 51.8 ps), SS spread 101.4 ps, 7,393 hold buffers counted; setup -0.9 ps
at SS on ``g_bank[0]``'s enable and hold -5.0 ps at FF into the FIFO entries
(``u_p_output.g_entry[3].g_slice[6]``), in that report's own extraction.

Sign-off of three groups on the trial's layout (``runs/reports/closure-5_signoff_trial.txt``; a
partial run, which signs nothing off): ``clocks`` passes, 16 of 16 items, where closure-4 failed
port skew; ``slack`` reads setup +5.9 ps at SS, and the hold into ``u_gate_meta``'s enable no
longer misses, but one hold path fails at FF in both modes, -3.7 ps from ``score_data[1015]``
into ``u_score_input.g_slice[7].slice_q[119]_reg/D``; ``electrical`` fails on ``_35656_/D``,
328.7 ps at SS.

The new hold miss, as read in the sign-off's path report: the input's minimum delay of 0 counts
from its reference pin ``u_row_stats.capture_sums[119]_reg/CLK``, which the tree clocks at 299.2
ps at FF, while the score register's clock pin reads 361.0 ps, 62 ps later; the data path is a
hold buffer and the input buffer, 68.2 ps. The reference register sits under the row statistics'
capture gate, early in the tree, so a score input register clocked later than it by more than its
input path fails hold. It is row ``input_hold_reference``; its fix (a reference pin at the mean
arrival, or the balance holding that register with the others) is not written yet.
