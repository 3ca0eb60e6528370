===========================================
spadefish_smx ECO on the routed top, 1 to 6
===========================================

top-eco-1
=========

A trial of ``flow/spadefish_smx/eco.tcl`` (``make top-eco``) on the routed top of run signoff-1,
copied to a scratch build folder, on 6 threads at a lower priority beside the tile's detailed
routing of pass 2. The script then read ``5_route.odb`` and wrote it back; it now reads
``5_3_fillcell.odb`` and writes ``5_4_eco.odb``, and is otherwise the same.

The parasitics that it extracts agree with the sign-off command's: its lines before the repair::

    ECO before slow setup -529.6 ps, hold -5.4 ps
    ECO before fast setup -23.6 ps, hold -25.2 ps

Sign-off read hold -5.4 ps at SS and -17.0 ps at FF in ``func``; the flow's constraints also time
the shift paths and count the port budgets from the tree, so its FF figure is lower. The slew
report listed the same worst pin as sign-off's electrical check (``_32702_/Y``, 487.16 ps against
320 ps).

Repair then ran as planned::

    [INFO RSZ-0034] Found 533 slew violations.
    [INFO RSZ-0038] Inserted 161 buffers in 237 nets.
    [INFO RSZ-0046] Found 5874 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4517 hold buffers.
    ECO cells new or resized: 4981
    ECO nets to route again: 10082, wires removed: 5404

The detailed routing that followed did not converge, and the run was stopped::

    Completing 10% with 0 violations.
    elapsed time = 00:08:19, memory = 16439.41 (MB).
    Completing 20% with 332155 violations.
    Completing 30% with 438354 violations.
    Completing 40% with 438354 violations.
    elapsed time = 00:30:16, memory = 21337.80 (MB).

The first pass of the full route took 70 minutes in all on 14 threads, so 438,354 violations at
40% of the first pass of a repair of 10,082 nets say that the router was not working on those
nets alone. The cause was not found in this trial. The session had run global routing only from
``global_route -start_incremental``, with no guides of the full routing loaded, which is the
first thing to look at. The ECO is therefore not part of ``make signoff``; ``make top-eco`` runs it
alone.

top-eco-2
=========

The same script on run signoff-2's routed top, with the flow's constraints (``flow.sdc``, which
now times ``rst_n`` and ``reg_rst_n`` as asynchronous inputs) and small margins: 5% of slew and
4 ps of hold. The repair was small this time::

    ECO before slow setup -1081.6 ps, hold -5.9 ps
    ECO before fast setup -990.6 ps, hold -5.5 ps
    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    ECO cells new or resized: 36
    ECO nets to route again: 87, wires removed: 63

(The setup figures here are not real. The database's stage constraints were written with the old
input delays on the resets, and the new bound from the pins added to them gives paths that do not
exist in a fresh run.) We cleared the guides of every net but those 87 before the detailed route,
so that only they carried guides (1,396 of them, against 413,075 without the clearing). The router
still swept the whole die at 16 to 21 GB::

    Completing 10% with 0 violations.
    elapsed time = 00:07:27, memory = 16243.89 (MB).
    Completing 30% with 506142 violations.
    elapsed time = 00:20:16, memory = 20936.56 (MB).

It was stopped there. The router takes up the nets without guides as well, so an ECO that adds
cells cannot be routed this way on the top, whatever its size.

top-eco-3 to top-eco-5
======================

``eco.tcl`` was rewritten to change no wire. A cell's Vt flavours share its footprint and pins,
so the script swaps flavours alone: the driver of each pin over its slew limit goes to the next
faster flavour, and on each path under the hold margin the data-path cell with the most setup slack
goes to the next slower one if that slack is at least 50 ps. Cells that drive clock nets keep
their flavour, and so do XOR, XNOR and half adders, whose RVT fast views lack arcs. top-eco-3
crashed in the timer when it read path objects after a swap (the paths are now read in full
first), and in top-eco-4 the margins were read in seconds where the timer takes ps, so the hold
margin was 0. top-eco-5, on run signoff-2's routed top with 3 ps of hold margin::

    ECO slew round 1: 33 drivers over, 33 swapped faster
    ECO slew round 2: 3 drivers over, 0 swapped faster
    ECO hold round 1: 12 endpoints under 3 ps, 12 swapped slower
    ECO hold round 2: 4 endpoints under 3 ps, 4 swapped slower
    ECO hold round 3: 0 endpoints under 3 ps, 0 swapped slower
    ECO after slow setup -1356.0 ps, hold 9.1 ps
    ECO after fast setup -990.6 ps, hold 3.2 ps

The stage took about 8 minutes on 4 threads, most of it in extraction. The three drivers left
over their slew limit drive the scan enable's net, and are SLVT already; the scan enable's new
tree (``scan_enable_tree.tcl``) replaces them. The worst setup path of the clock ``clk``, on
``p_ready``, moved from -51.1 to -55.0 ps, by the larger input pins of the faster drivers. The
setup figures of the first line again include the reset paths that only this database has. We
did not run sign-off on this trial's database; the next full pass runs the stage inside
``make signoff``.

top-eco-6: a clock round for the gates on ``p_ready``
=====================================================

Run closure-2's routed top read the enable of ``u_p_output.g_bank[7].u_gate`` at +8.3 ps in the
top's sign-off and -0.5 ps in flat timing at SS. Its path was read in both (``signoff run`` and
``scripts/flat_timing.tcl`` with a full clock report): the data arrive alike, and the difference
is the port budget's reference pin, ``u_p_output.g_bank[0].slice_q[34]_reg/CLK`` at 551.4 ps in
the top's run and a tile register, ``u_tile4/g_lane[6].stage4_score[7]_reg/CLK``, at 560.2 ps in
flat timing, whose mean arrival counts the tiles' registers. The gate's clock pin arrives at
413.5 ps, 138 ps ahead of the reference, while the tree's own estimate at the clock-tree stage
had put it at 527.9 ps, 14 ps after bank 0's gate; routed, it is 65 ps ahead of bank 0's. The
branch (``clkbuf_spine_10`` down to ``clkbuf_delay_446``) is the same cell for cell in
``4_cts.odb`` and ``6_final.odb``; its routed wires are faster than the placement estimate
(``clkbuf_1_0_0_clknet_spine_10`` drives 32.8 fF routed against 44.2 fF estimated), and the
global-routing estimate read the same as the tree's.

``eco.tcl`` now has a clock round between the setup and the hold rounds: a clock gate whose
enable is still under the setup margin has the buffers that clock it alone (each driving only the
next one, up to the gate's clock pin) stepped to the next slower flavour, one a round, and the hold
round after it mends the paths into the gate's registers. It ran on closure-2's filled database
(``5_3_fillcell.odb``) in a scratch build folder with the flow's constraints of commit 3a7b589,
``make top-eco TOP_ROUTE_CORES=4``, then ``make top-finish`` and ``signoff run ... --only timing``::

    ECO setup round 1: 3 endpoints under 5 ps, 11 swapped faster
    ECO clock round 1: clkbuf_delay_446 (BUFx4f_ASAP7_75t_L) before u_p_output.g_bank[7].u_gate.u_icg/CLK to BUFx4f_ASAP7_75t_R
    ECO clock round 1: clkbuf_delay_447 (BUFx4f_ASAP7_75t_L) before u_p_output.g_bank[3].u_gate.u_icg/CLK to BUFx4f_ASAP7_75t_R
    ECO hold round 1: 2162 endpoints under 10 ps, 1549 swapped slower
    ECO swaps: 4 faster for slew, 11 faster for setup, 2 clock buffers slower, 1858 slower for hold

The flow read bank 7's enable at +2.5 ps (was -2.3 ps) with its 25 ps of extra setup uncertainty
on these pins. The hold round had 2,162 endpoints under its margin, not 346 as in closure-2,
because these constraints give the registers behind the tiles' outputs 15 ps more hold
uncertainty, which the tree and the repair before routing had not seen.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-2
     - top-eco-6
   * - sign-off setup at SS, bank 7's enable
     - +8.3 ps (worst)
     - +11.2 ps (worst is ``u_row_stats.u_merge.row_1[27]_reg``, +10.5 ps)
   * - sign-off hold at FF
     - -0.6 ps (``capture_sums[185]``)
     - -0.6 ps, the same path
   * - flat timing, func at SS: setup
     - -0.5 ps
     - +5.4 ps
   * - flat timing, func at FF: hold
     - -10.0 ps
     - -10.0 ps, the same paths

The sign-off figures are from its setup and hold reports at SS and FF; flat timing ran on the
sign-off's parasitics with the tile of closure-1. The round went into ``eco.tcl`` (commit
74865e9). It gains what one delay buffer's flavour gives, 3 to 6 ps; the estimate's error on the
branch is not removed.
