======================================
spadefish_smx ECO on the routed top, 1
======================================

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
