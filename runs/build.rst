========================
Building and signing off
========================

Both levels of Spadefish-SMX are built from the committed files by the Makefile, with
OpenROAD-flow-scripts and our own hooks, and they are signed off by the machine's ``signoff``
command. Only its SIGNOFF PASS counts as signed off. What ``make check`` runs is listed in the
README.

What make signoff does
======================

``make signoff`` rebuilds both levels from synthesis to GDS and signs them off, closed and then
recovered, in one run from an empty build folder. Its steps are these:

1. The tile goes from synthesis to GDS and its views.
2. Beside the top's flow, the tile's ``signoff`` run, its leakage recovery and the recovered
   tile's ``signoff`` run (``signoff/smx_tile.recovered.toml``) take place. The recovery (``make
   tile-recover``) makes Vt swaps on the routed tile and is finished in the flow variant
   ``recovered``, with its own views.
3. The top goes from synthesis to GDS on the closed tile's views, with its routed ECO.
4. The closed top's ``signoff`` run goes beside the top's recovery on the recovered tile's views
   (``make top-recover``) and the hand-off views of the recovered top (``handoff``). These are the
   GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in ``build/handoff``, with the GDS summary
   (``make gds-summary``).
5. The recovered top's ``signoff`` run (``signoff/spadefish_smx.recovered.toml``) also compares
   the committed LEF and Liberty in ``handoff/`` with the ones just built (``[[rebuilt]]``). Then
   the project's own checks run on both the closed and the recovered levels: the top's floorplan
   and scan check (``floorplan-check-top``, ``floorplan-check-recovered``), flat timing in both
   modes at SS and FF (``flat-timing``, ``flat-timing-recovered``), the scan shift through every
   chain (``scan-shift``, ``scan-shift-recovered``), the Vt mix (``vt-mix``, ``vt-mix-recovered``,
   where the closed tile judged against the mix must fail) and TT leakage (``leakage``,
   ``leakage-recovered``).

6. Release 1.1 is then built from the recovered top by its ECO (``make signoff-eco``,
   ``eco/eco.mk``): the patched copies in ``build/eco`` (``eco-sources``), their synthesis with
   1.0.1's settings (``eco-synth``), the patch finder (``eco-diff``), the patch and the routing of
   the touched nets in one session (``eco-route``), flavour swaps of the ECO's own cells for setup
   (``eco-timing``) and the finish in the flow variant ``v1_1`` (``eco-finish``). Its hand-off
   views go to ``build/handoff_v1_1`` (``handoff-v1_1``), its ``signoff`` run
   (``signoff/spadefish_smx.v1_1.toml``, ``[frozen]`` against 1.0.1's recovered top) compares
   the LEF and Liberty committed in ``handoff/v1_1``, and the floorplan and scan check, flat
   timing, the scan shift, the Vt mix and TT leakage run on it (``floorplan-check-v1_1``,
   ``flat-timing-v1_1``, ``scan-shift-v1_1``, ``vt-mix-v1_1``, ``leakage-v1_1``). The four-state
   reset check and the counter-wrap run, each with its planted fault, run on the patched copy
   (``reset-x-v1_1``, ``reset-x-fault-v1_1``, ``counter-wrap-v1_1``, ``counter-wrap-fault-v1_1``).

Each ``signoff`` run records its figures (``--record``). The recovered configurations keep the
levels' names, so the locked limits apply, and add ``[frozen]`` against the closed layout. Every
step runs, and the target fails at the end if any step failed.

The floorplan and scan check (``scripts/check_floorplan.tcl``) holds the tile's utilization, pins
and chain on the tile's global placement in ``make check``. At the top it holds the outline, the
pin sides and layers, the macros, the SRAM pairs, the channels between tiles, the keep-outs and the
nine chains, on each routed top of ``make signoff`` and, in ``make check``, on the top's global
placement on the tile's early views.
The skew at the port registers is judged by the ``clocks`` check of ``signoff`` itself.
``flow/common/clock_report.tcl`` writes the tree's latency, spread, port skew, clock slew and
buffer counts of each stage for the records in ``runs/``, and judges nothing.

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Time
     - What it covered
   * - closure-1
     - about 5 hours
     - the closed levels' own steps from an empty build folder, on a 15-core machine
   * - closure-6
     - 2 hours 53 minutes
     - the whole run, recovery included
   * - closure-8
     - 3 hours
     - the whole run, with a routed ECO that routes every signal net again (36 minutes)
   * - closure-9
     - 2 hours 56 minutes
     - ``make signoff`` on a 15-core machine
   * - closure-10
     - about 5 hours in all
     - the stages one by one on a slower machine of the same kind
   * - closure-11
     - 2 hours 50 minutes
     - ``make signoff``, with another run beside it for half of that time
   * - closure-13
     - 3 hours 36 minutes
     - ``make signoff`` of fc7590a from an empty build folder, both releases: 1.0.1 in 2 hours 40
       minutes, then 1.1 in 56 minutes (its ECO's stages 30 minutes, detailed routing 17 minutes),
       with trial runs and a CI run beside it for about an hour
   * - closure-14
     - 3 hours 19 minutes
     - ``make signoff`` of 25e13ce (release 1.1.1) from an empty build folder on a new machine of
       the same kind: 1.0.1 in 2 hours 30 minutes, then 1.1.1 in 49 minutes (its ECO's stages 20
       minutes), with a CI run beside it for 25 minutes

How the top is closed
=====================

After the flow's global routing of the top, ``flow/spadefish_smx/grt_slew.tcl`` upsizes the
drivers of long wires whose slew the global routes' estimate reads too low. The net behind
``place11096`` read 196.6 ps there and 328.6 ps routed.

The top's route stage ends with an ECO on the routed, filled database
(``flow/spadefish_smx/eco.tcl``). Its first round swaps the clock buffers of late port registers
to a faster flavour (``eco_port_skew.tcl``). It then fixes slew and hold misses by Vt swaps, which
need no routing. Edits that swaps cannot make (a larger driver, delay cells) are made in a second
OpenROAD run on a fresh read of the swapped database (``eco_edits.tcl``, ``eco_route.tcl``), which
routes only the nets that the edits touch. A routing failure, a routing miss or the guard time-out
of four hours fails the stage and ``make signoff``. No stage picks its result by time or falls back
to another design.

The leakage recovery by Vt swap (``flow/common/vt_recover.tcl``) is a stage of its own on the
closed design (record "Leakage recovery by Vt swap").

Other targets
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make tile``, ``make top``
     - the stages alone, ``tile-synth`` to ``tile-views`` and ``top-place`` to ``top-finish``, each
       starting from the database of the stage before
   * - ``make tile-recover``, ``make top-recover``, ``make recover``
     - the leakage recovery of the tile, the top or both
   * - ``make handoff-commit``
     - after a release run, copies the LEF and Liberty into ``handoff/``
   * - ``signoff run signoff/NAME.recovered.toml --release``
     - judges a level's release bars
   * - ``make compare-runs RUN_A=BUILD RUN_B=BUILD RUN_A_LOG=LOG RUN_B_LOG=LOG``
     - compares two builds of ``make signoff`` (``scripts/compare_runs.py``), by each sign-off run's
       verdict, figures, check items and the SHA-256 of every input it read, at both levels,
       closed and recovered, and by the result lines of the two outputs of ``make signoff``, with
       times left out
   * - ``make eco-route-probe``
     - runs ``PROBE_ITERATIONS`` router passes (one by default) of the routed ECO on a copy of the
       routed top, with or without an edit, and counts the router's violations on the touched nets
       and on the others (``scripts/eco_route_probe.tcl``)
   * - ``make eco-route-trial``
     - runs the flow's own ``eco_route.tcl`` on a copy of the routed top with the resizes given in
       ``PROBE_RESIZES``, in a scratch folder of its own
   * - ``make hold-buffers``
     - counts the recovered top's hold buffers by cause, with their sign-off hold slack at FF in
       both modes, as a report for later work
   * - ``make clock-images``
     - draws both levels' routed clock trees into ``doc/images/``

Layout of the repository
========================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Folder
     - Contents
   * - ``doc/``
     - specification (the plan, floorplan and clocking), interface, design review, integration
       notes and hand-off notes
   * - ``model/``
     - bit-exact reference model and its test
   * - ``rtl/``
     - SystemVerilog, one module per file, with ``LANES`` in ``smx_pkg.sv``
   * - ``tb/``
     - top and tile testbenches, the project's SRAM and clock-gate models, and the pending list
       ``tb/pending``
   * - ``tests/``
     - vector generator and vectors (``tests/cases/``), the four-state reset check
       (``tests/reset_x/``) and the scan shift simulation (``tests/scan/``)
   * - ``flow/``
     - synthesis, constraints by mode, floorplan, pins, power grid, scan, placement, clock tree and
       routing hooks per level
   * - ``signoff/``
     - sign-off configuration per level and the locked limits
   * - ``scripts/``
     - the project's own checks (floorplan and scan targets, flat timing, Vt mix, TT leakage, bump
       model, IR trace, GDS summary, hold buffers by cause, the comparison of two builds, the ECO
       routing probe)
   * - ``handoff/``
     - the committed hand-off LEF and SS/FF Liberty, generated by ``make handoff`` and copied by
       ``make handoff-commit``
   * - ``runs/``
     - table of runs, a record of each run that decided something, the releases, this note and
       ``signoff.csv``
