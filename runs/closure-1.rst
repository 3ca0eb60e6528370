=====================================
Run closure-1: the first closure pass
=====================================

``make signoff`` in a clean clone of commit c22a9bc, with ``build/`` a link to an empty folder,
started at 12:30 UTC and ended at 18:06, after 5 h 35 min, with ``make signoff: failed steps:
signoff-top flat-timing vt-mix``. At 14:30, while the top's clock tree was being built, the clone was moved
forward to commit b2b702e, which changes only ``flow/spadefish_smx/eco.tcl`` (the routed ECO
writes its swaps onto a fresh read of its input, since extraction drops the router's patches).
No stage before the ECO reads that file, so every database up to ``5_3_fillcell`` is that of
c22a9bc and the rest that of b2b702e.

Two things were done by hand. While the top's sign-off ran, flat timing, the Vt mix and leakage
were started beside it in the same build folder to have their figures sooner. When the sign-off
ended, the copy of flat timing was stopped so that the two would not write the same logs, and the
stop caught ``make signoff``'s own flat-timing step as well, which it then counts as failed.
``make flat-timing`` was run again alone on the same build folder at 17:57, and its figures are
the ones given here.

Changes from signoff-2
======================

- The top's clock tree as planned (C1): a spine from the north ``clk`` pin down the central
  channel, wide leaf nets split by location, lone registers on buffers beside them, the sink
  groups balanced to the 90th percentile, macro pins hung at planned arrivals, and the ten gates
  on ``p_ready`` clocked at the register target (C2).
- ``rst_n`` and ``reg_rst_n`` timed as asynchronous inputs in ``func`` (C3).
- A buffer tree for ``scan_en`` after global placement (C4).
- Hold repaired at SS and FF before routing; the last slew and hold misses fixed by Vt swaps on
  the routed, filled database, with no net routed again (C5).
- The M8 straps in pairs every 10 um under the bump rows (C6).
- The leakage recovery out of the route stages (C8).

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - smx_tile to GDS and views
     - 12:30 to 13:45
     - detailed routing 47 min on 12 threads
   * - smx_tile sign-off
     - 13:45 to 13:58
     - beside the top's synthesis and placement; SIGNOFF PASS
   * - spadefish_smx to GDS
     - 13:45 to 17:20
     - placement 22 min, clock tree 29 min, global route with repair 53 min, detailed routing
       75 min on 14 threads (0 violations), ECO 3 min, finish 20 min; global routing ran beside
       the tree trial top-cts-9 and its timing probes
   * - spadefish_smx sign-off
     - 17:20 to 17:55
     - 14 threads; SIGNOFF FAIL, 25 checks passed; failed: ir, only because the pending row spadefish_smx:ir had nothing left under it (the drop passes at 2.13%); open: slack, clocks and electrical, each on the pending list. The row was removed after the run, and the top's sign-off was not run again in this session, so no run has yet shown the SIGNOFF OPEN that the list now gives.
   * - flat timing, scan shift, Vt mix, leakage, hand-off views
     - 17:55 to 18:06
     -

Results
=======

smx_tile: SIGNOFF PASS with the figures of signoff-2 (setup +54.1 ps, hold +8.4 ps, die 3,956.4
um2 against the goal of 3,957).

spadefish_smx: SIGNOFF FAIL, 25 checks passed; failed: ir, only because the pending row spadefish_smx:ir had nothing left under it (the drop passes at 2.13%); open: slack, clocks and electrical, each on the pending list. The row was removed after the run, and the top's sign-off was not run again in this session, so no run has yet shown the SIGNOFF OPEN that the list now gives. Against signoff-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - closure-1
   * - setup at SS, func
     - -51.3 ps (8 endpoints, ``p_ready``)
     - -7.3 ps (3 endpoints, ``p_ready`` into ``u_p_output.read_pointer[2]_reg``)
   * - recovery at SS
     - -94.2 ps (``rst_n`` into ``u_core_reset_reg_sync``)
     - met; ``rst_n`` and ``reg_rst_n`` timed by ``set_max_delay`` alone
   * - hold at FF / SS / TT
     - -5.5 / -5.9 / -3.8 ps
     - met at every corner in both modes (+0.4 ps at FF in the flow's own report)
   * - port skew SS / TT / FF
     - 74.1 / 64.7 / 59.9 ps
     - 96.4 / 71.5 / 57.7 ps
   * - clock slew at TT
     - 136.7 ps, 44 pins
     - 66.1 ps, 13 pins
   * - register latency at SS (flow's report)
     - 406.7 to 699.2 ps
     - 492.5 to 639.8 ps
   * - slew misses at SS
     - 107 pins, worst 390.2 ps (the scan enable's net)
     - 2 pins, worst 334.4 ps (SLVT AO21x1 on SRAM read data)
   * - static IR drop, VDD / VSS
     - 4.60% / 4.73%
     - 2.13% / 2.13%
   * - hold buffers (counted)
     - 8,189
     - 8,979

The routed ECO made 150 swaps (26 faster for slew, 124 slower for hold) and wrote them onto a
fresh read of the filled database; LVS, routing and the DRC deck ran on the result. Its own
timing lines read ``ECO after slow setup -1370.7 ps`` while its path reports and the finish
stage's report on the same database read +10.3 ps at worst; that summary line was not traced
further and is listed as a weakness of ``eco.tcl``.

``p_ready`` was repaired from -45.8 ps at the tree to +0.03 ps after global routing (the flow's
estimate) and reads -7.3 ps in sign-off's extraction, against +12.8 ps in the flow's own. The
port skew comes from the output bank: its ten gates are clocked at the register target so that
``p_ready`` meets setup, which puts their registers about 100 ps after the mean, and the balance
aimed at the 90th percentile, which adds delay chains that scale differently at FF. Tree trial
top-cts-9 shows the trade-off at the tree (``runs/spadefish_smx-cts.rst``).

Flat timing (``make flat-timing``, run alone after the stop described above): func setup -21.6 ps
at SS (``p_ready`` into ``u_p_output.read_pointer[2]_reg`` and the bank gates 4 and 0), hold +3.1
ps at SS; at FF setup +114.4 ps and hold -2.2 ps inside ``u_tile0`` (``stage_valid[1]_reg``), the
few ps that flat timing reads worse inside a tile than the tile's own run; shift meets setup (+930.4 ps at SS) and hold (+30.4 ps at SS, +8.8 ps at FF). The reset
path is no longer among the worst. The scan shift passed through all 9 chains of the top and the
tile's chain, and the tile chain with a skipped flop failed, as it must. The Vt mix fails RVT at
both levels and TT leakage is that of the design before recovery, both on the pending list, since
the recovery is the next stage and not part of this pass.

Not done in this run: the top's sign-off was not run again with the IR row removed, the hand-off
views were built by ``make signoff`` but not read, and the routed arrivals at the tile clock pins
were not read out. The ECO's summary line of setup after its swaps (-1370.7 ps at SS) disagrees
with its own path reports and with the finish stage's +10.3 ps on the same database, and was not
traced.

The figures, the excerpts in ``runs/reports/`` (written by ``scripts/report_excerpts.sh``), the
layout and clock tree pictures and the IR map in ``doc/images/`` come from this run. The excerpts
were written from the output of ``make signoff`` followed by that of the separate ``make
flat-timing``, and the machine's build folder in their paths is shortened to ``build/``.
