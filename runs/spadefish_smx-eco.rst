===========================================
spadefish_smx ECO on the routed top, 1 to 5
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
