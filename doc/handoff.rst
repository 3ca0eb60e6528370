============================
Spadefish-SMX hand-off notes
============================

Spadefish-SMX is delivered as one hard macro, ``spadefish_smx``: eight hardened ``smx_tile``
instances, sixteen ``fakeram_256x128`` and two ``fakeregfile_128x64``, with its own logic around
them, in ASAP7. The Interface document gives the ports and their behaviour, and the Integration
notes the outline, pins and power. This note says what is handed off, how it is rebuilt, what the
chip must meet, and what stands open. Each figure names the run that made it; ``runs/runs.rst``
lists the runs and their commits.

Status
======

Release 1.1.1 is commit 25e13ce (``runs/release-1.1.1.rst``) and is the one to integrate. It is
release 1.1's layout, GDS, LEF and netlist, signed off again (run signoff-3) with ``scan_en``
timed in ``shift`` against both clocks at half of the 10 ns period: SIGNOFF PASS in ``func`` and
``shift`` at SS, TT and FF, with ``--release``, shift setup +874.2 ps at SS and hold +2.4 ps at FF.
Its hand-off adds the shift-mode Liberty views ``spadefish_smx_shift_slow.lib`` and
``spadefish_smx_shift_fast.lib`` in ``handoff/v1_1``, which carry the setup and hold checks of
``scan_en``, and its ``spadefish_smx_shift.sdc`` leaves ``scan_en`` free. Chip timing in
``shift`` uses those views.

Release 1.1 is commit a863894 (``runs/release-1.1.rst``): release 1.0.1 with the register
DUPLICATE at 0x1C and ID 0x534D5802, built as a functional ECO on 1.0.1's recovered top (run
eco11-6, ``runs/eco-1.1.rst``), SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF, with
``--release``. Its pins, pin order, outline, LEF and tile are those of 1.0.1. Its views are built
by ``make handoff-v1_1`` into ``build/handoff_v1_1`` (the same files as below), its committed LEF
and SS/FF Liberty are in ``handoff/v1_1``, and its figures are setup +3.2 ps at SS, hold +2.4 ps
at FF, port skew 39.5 ps and flat hold +2.4 ps at FF. The rest of this note gives release
1.0.1's figures, which 1.1 keeps unless named here.

Release 1.0.1 is commit 295a5bb (tag ``v1.0.1``, ``runs/release-1.0.1.rst``). Two ``make
signoff`` runs of it, each from a clean checkout into an empty build folder at the same thread
counts, one of them with the machine loaded beside it (runs closure-11 and closure-12), ended
with every step passed and the same figures: SIGNOFF PASS at ``smx_tile`` and ``spadefish_smx``,
closed and after leakage recovery, in ``func`` and ``shift`` at SS, TT and FF, with flat timing
and the scan shift passing on the closed and the recovered netlists, and ``[[rebuilt]]`` finding
the committed LEF and Liberty equal to the ones built. ``signoff run --release`` passed on both
recovered levels of closure-11's build. Release 1.0.1 replaces release 1.0 (commit 17482fa, tag
``v1.0``, ``runs/release-1.0.rst``), whose ``make signoff`` on a slower machine built another
top, which failed sign-off; the RTL and function are the same.
Figures below come from closure-9 (release 1.0) unless they name closure-10 or closure-11;
closure-10 built release 1.0.1's design stage by stage, with the figures of closure-11 and
closure-12, and the port budgets' clock arrivals of closure-10 differ from closure-9's by 0.1 ps
at most (mean 496.4 ps at SS).

What is delivered
=================

``make handoff`` writes the views of the recovered top (the closed top after leakage recovery,
flow variant ``recovered``) into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``spadefish_smx.gds``
     - the full layout, top cell ``spadefish_smx``, 218.7 x 437.4 um from (0, 0), with the
       recovered tile's GDS merged into each ``smx_tile`` instance; the sixteen
       ``fakeram_256x128`` and two ``fakeregfile_128x64`` are empty cells (the kit ships only
       stubs of them), to be replaced by the memories' own layout
   * - ``spadefish_smx.lef``
     - abstract: signal pins, supply pins and routing obstructions on M1 to M7; the supplies on M8
       and M9
   * - ``spadefish_smx_slow.lib``, ``spadefish_smx_fast.lib``
     - timing models of the ports at SS and FF, each written in a session of its own from the
       functional constraints without their port drivers, so that no driver's delay is counted into
       the arcs and the fast model has the fast clock-to-output
   * - ``spadefish_smx_shift_slow.lib``, ``spadefish_smx_shift_fast.lib``
     - from release 1.1.1 on (``make handoff-v1_1``), the same models in ``shift``, written from the
       shift constraints, with the setup and hold checks of ``scan_en`` against ``clk`` and
       ``reg_clk``
   * - ``spadefish_smx.v``
     - Verilog netlist of the top, with the tiles as instances
   * - ``spadefish_smx.spef``
     - parasitics of the top extracted by the flow (sign-off extracts its own)
   * - ``spadefish_smx_func.sdc``, ``spadefish_smx_shift.sdc``
     - the constraints of both modes, as sign-off reads them

The LEF and the two Liberty views are also committed in ``handoff/`` (``make handoff-commit`` copied
them there from closure-10's build; closure-11 and closure-12 built them again byte for byte), and the recovered top's sign-off compares the committed files
with the ones just built (``[[rebuilt]]``). ``make gds-summary`` writes the GDS's top cell,
bounding box, placed macros and layers into ``build/handoff/spadefish_smx_gds.txt``; the release
record lists closure-9's.

How it is rebuilt
=================

Everything is built from the committed files by ``make signoff`` from a clean checkout into an
empty build folder (``build/`` may be a link to a cache folder). It needs OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``), Yosys with ``read_slang``, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the machine's ``signoff`` command. In order:

1. the tile from synthesis to GDS and its views (``build/smx_tile``);
2. beside the top's flow: the tile's sign-off, its leakage recovery (``make tile-recover``: Vt
   swaps on the routed tile, finished in the variant ``recovered``, views in
   ``build/smx_tile/views_recovered``) and the recovered tile's sign-off;
3. the top from synthesis to GDS on the closed tile's views, with its routed ECO;
4. the closed top's sign-off, beside the top's recovery (``make top-recover``, on the recovered
   tile's views) and the hand-off views;
5. the recovered top's sign-off, with the committed views compared, then flat timing, the scan
   shift, the Vt mix and the TT leakage of both the closed and the recovered levels.

The closed levels are signed off with ``signoff/smx_tile.toml`` and ``signoff/spadefish_smx.toml``,
the recovered ones with ``signoff/*.recovered.toml``, which keep the levels' names, so that the
locked limits apply, and add ``[frozen]`` against the closed layout (logic, placement, pins and
outline unchanged).

Corners, modes and clocks
=========================

Sign-off times SS (0.63 V, 100 C), TT and FF with 5% OCV on cells and wires (10% on the SRAM
models, which have a typical view only), 35 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Clocks and settings
   * - ``func``
     - ``clk`` 1111 ps (900 MHz), ``reg_clk`` 4000 ps (250 MHz), asynchronous to each other;
       ``scan_mode`` and ``scan_en`` at 0
   * - ``shift``
     - both clocks at 10 ns (100 MHz); ``scan_mode`` at 1; ``scan_en`` free, with half of the
       period against each clock

The macro has no generated and no divided clocks. Its clock gates are ICG cells inside the macro.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low, may be asserted asynchronously, and are each released
through a two-flop synchronizer inside the macro, on each clock that uses them. In ``func`` they
have no input delay; the path from each pin to its synchronizers is bounded at 1111 ps with no hold
check, so the chip's reset tree needs no timing against the macro's clocks. With ``scan_mode`` at 1
the synchronizers are bypassed and the pins drive the internal resets; ``scan_mode`` is static in
functional use.

Port budgets
============

The budget of a port is the part of the cycle used outside the macro: the input delay of an input,
the output delay of an output. It counts from the mean clock arrival at the macro's port registers,
and assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. The Liberty views
time the ports from the clock pin, with the macro's insertion delay included.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Clock
     - Budget, max (min 0)
   * - ``score_valid``, ``score_row``, ``score_half``, ``score_first``, ``score_last``,
       ``score_data`` in; ``score_ready`` out
     - ``clk``
     - 500 ps
   * - ``p_valid``, ``p_row``, ``p_half``, ``p_first``, ``p_shift``, ``p_data`` out; ``p_ready`` in
     - ``clk``
     - 720 ps
   * - ``stat_valid``, ``stat_row``, ``stat_data`` out; ``stat_ready`` in
     - ``clk``
     - 450 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in; ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2000 ps
   * - every port in ``shift``
     - either
     - 50% of 10 ns

The port registers of ``clk`` arrive at 496.3 ps at SS, 383.8 ps at TT and 320.2 ps at FF after
the ``clk`` pin (their mean in the recovered top's sign-off), so a budget that counts from the
clock pin is that much shorter for an input and longer for an output. Their port skew is at most
43.5 ps at SS (36.7 at TT, 33.9 at FF) against sign-off's 55.5 ps, so an input whose budget counts
from the mean loses no more than that at its latest register. The ``reg_clk`` port registers
arrive at 60.7 ps at SS, 44.4 ps at TT and 35.2 ps at FF.

Scan
====

Full scan, nine chains: chains 0 to 7 shift on ``clk``, each through a segment of top flops and
then the chain of ``u_tile`` i; chain 8 holds the ``reg_clk`` flops. ``scan_in`` and ``scan_out``
are 9 bits wide. For shift, ``scan_mode`` is 1, both clocks run at 100 MHz and ``scan_en`` is 1.
ASAP7's scan flop has only an inverted output, so a chain inverts at every flop it passes; the
number of flops of each chain is in ``build/spadefish_smx/reports/asap7/spadefish_smx/base/scan_chains.txt``.
``make scan-shift`` flushes every chain of both levels on the final netlists. No ATPG patterns are
delivered.

Vt mix
======

Counted by ``scripts/vt_mix.tcl``: every standard cell with a Vt flavour, the clock tree, clock
gates, buffers and tie cells included, taps, fillers and decaps left out; the SRAM and
register-file macros and the tiles (at the top) are not cells of the level.

.. list-table::
   :header-rows: 1

   * - Level
     - closed
     - recovered
     - requirement
   * - ``smx_tile``, 19,679 cells
     - SLVT 0.2%, LVT 99.4%, RVT 0.5%
     - SLVT 0.1%, LVT 27.2%, RVT 72.6%
     - SLVT at most 32%, RVT at least 30%
   * - ``spadefish_smx``, 44,046 cells
     - SLVT 0.9%, LVT 97.2%, RVT 1.9%
     - SLVT 0.8%, LVT 23.4%, RVT 75.8%
     - SLVT at most 32%, RVT at least 30%

The recovery stops where a swap would cost more SS setup slack than a cell has above 10 ps, and
never swaps the clock cells, XOR, XNOR and half adders (whose RVT fast views lack arcs), the
running-sum loop and the max broadcast in the tile, the max merge loop, the broadcast to the
tiles, the ``p_ready`` path and, from fe514cb, the paths of the score port's control inputs and
of ``stat_ready`` at the top (``runs/leakage-recovery.rst``, ``runs/closure-9.rst``). In
closure-9 it stopped where 734 of the tile's cells and 348 of the top's had SS slack under their
loss plus that margin.

TT leakage
==========

From ``scripts/leakage.tcl``, at the Liberty's state average (the kit's TT views have no
``cell_leakage_power``); the timer's own figure is lower. The block is the eight tiles, the top's
own cells and the macros.

.. list-table::
   :header-rows: 1

   * - Part
     - closed
     - recovered
   * - one ``smx_tile``
     - 0.0303 mW
     - 0.0143 mW
   * - eight ``smx_tile``
     - 0.2421 mW
     - 0.1144 mW
   * - the top's own cells
     - 0.0782 mW
     - 0.0403 mW
   * - sixteen ``fakeram_256x128`` and two ``fakeregfile_128x64`` (models, typical only)
     - 2.3202 mW
     - 2.3202 mW
   * - the block
     - 2.640 mW
     - 2.475 mW

The SRAM and register-file models hold 94% of the block's leakage after recovery and have no other
flavour.

Power and IR drop
=================

On the random-score workload at TT (sign-off's ``power`` check), the closed top draws 180.5 mW
(179.3 mW recovered), of which 158 mW are the SRAM and register-file models, and one recovered
tile 2.84 mW (2.92 mW closed). The
static drop is taken from the bump model of the Specification (section "Bump model"): each rail
fed where its bumps land on M9, a bump every 43.2 um along rows 50 um apart per rail, 16 um pads.
Sign-off's ``ir`` check reads 2.19% at the recovered top's worst rail (VSS; 2.20% closed) and
2.12% on VDD, at ``u_row_stats.g_bank[0]``'s register file, against 2.7%, and 0.084% in the tile
against 0.3%. ``doc/images/spadefish_smx_ir.png`` is the recovered top's VDD map, and
``runs/reports/closure-9_ir_trace_VDD.txt`` traces its worst drop layer by layer, from the bump
on M9 to the register file's M4 pins (M7 and M8 take 8.0 of its 15.5 mV).

Open items
==========

Each is on the pending list (``tb/pending``) with its reason, or in the run records.

- Hold from the tiles' outputs into the top's registers at FF reads worse in flat timing than
  with the tile's Liberty view (closure-2's top: -10.0 ps flat, -0.6 ps with the view). The flow
  gives the tiles' arcs 6% more early derate to cover it; in closure-9 flat hold at FF reads
  +6.7 ps in func and +10.3 ps in shift (recovered +6.7 and +12.0 ps), and flat timing is the
  check of the paths across the tile pins (row ``tile_clock_wire``).
- The SRAM and register-file timing and power rest on typical views only, with twice the OCV
  derate; their cells in the GDS are empty, and sign-off's LVS and DRC take them as their LEF
  pins.
- Sign-off's DRC of the top runs on a sample of 194 of the die's 968 windows; 89,061 markers in
  18 rules that stock blocks break too are not judged.
- No ATPG patterns; the chains are flushed in simulation only.
- The function benches drive no scan shift and run two-state, and three mutants survive where no
  input can reach them (``tb/pending``).
- The layout holds no spare cells: the top and the tiles were placed without spare gates or
  flops, and fill and decap take the free rows. Any change to the logic after tape-out therefore
  needs new base layers, not metal masks alone.
- About a fifth of the top's cells are hold buffers (closure-9: 9,484 of 44,046, clock report
  ``clock_6_final.txt``). They stand in this release; ``make hold-buffers`` counts them by cause
  (input ports, tile outputs, tile inputs, scan neighbours, the top's own registers), with the
  sign-off hold slack of the endpoints they serve, for later work on the flow's hold margins.
