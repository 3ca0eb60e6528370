==================
ECO of release 1.1
==================

Release 1.1 adds DUPLICATE at 0x1C and sets ID to 0x534D5802. It is built as a functional ECO on
release 1.0.1's recovered, routed top, and the layout has no spare cells, so it is a base-layer
change: new cells are placed around the locked old ones, and only the nets that the ECO touches
are routed again. This record covers the routing fix that came first, the patch, the six ECO
runs on the database that run closure-11 built (a build byte for byte equal to what ``make
signoff`` builds of 1.0.1, see "Release 1.0.1"), and what is still unchecked.

The routing of touched nets
===========================

The one trial of the flow's ECO routing before this (trial ``eco_route_touched`` in "Release
1.0.1") routed two nets in 41 minutes, with 466 violations through the router's first three
passes. ``make eco-route-probe`` ran the router's first pass on a copy of closure-11's
``5_4_eco.odb`` with that trial's edit (``place11096`` to BUFx4) three times
(``runs/reports/eco11_route_probes.txt``):

.. list-table::
   :header-rows: 1

   * - Probe
     - Untouched nets held
     - First pass
     - Violations after it
     - Untouched nets the router changed
   * - resize1
     - none
     - 778 s
     - 466, all "Metal Spacing" on M1 and M2, on 233 clock-root nets against VDD or VSS, none on a
       touched net, all more than 20 um from the edit
     - not counted
   * - ndr1
     - 225 nets with a non-default rule, routed under the default rule
     - 616 s
     - 0
     - not counted
   * - guides1
     - as ndr1, and every untouched net without global-routing guides
     - 705 s
     - 165, all on the two touched nets (shorts, end-of-line spacing)
     - 224

The clock trees' root nets carry the tree's non-default rule (double spacing), and the router
judges the wires that it reads back by that rule, where the routing that drew them tapered to the
default rule at the pins. It leaves nets that it did not route alone for its first three passes,
so the 466 stood that long and went only when the fourth pass ripped those nets up. The fix is in
``flow/spadefish_smx/route_touched.tcl``, which ``eco_route.tcl`` and the 1.1 ECO share: untouched
nets with a non-default rule route under the default rule and get their rule back afterwards.
Taking the guides away as well (guides1) changed 224 untouched nets and left violations on the
touched ones, so it was not taken.

The router then writes every held net back under the default rule, with the same shapes. In the
first 1.1 run (eco11-1) sign-off counted those 224 nets among 595 rerouted ones. The procedure
now compares each held net's shapes with the start database, without the rule marks, and where
they are the same gives the net its wire from the start database again. In eco11-3 and eco11-4
all 225 were restored and none had moved.

Which way the ECO routes
------------------------

The closing help's ECO sections say that the router also moves neighbours and clock trunks, and
that other wires can be held only by routing the changed nets in a scratch session where the held
nets are special wires, and splicing the result back into the DEF. The ECO does not do that. Its
routing is the flow's own incremental global and detailed routing of the touched nets, with the
clock roots held as above, and every neighbour that the router moves is listed and counted
(``nets_rerouted`` is one of 1.1's goals at the count accounted for below). Sign-off then judges
the whole layout, including timing, DRC and LVS on the moved wires. In eco11-6 the router moved 45
neighbours, no clock net among them.

The patch
=========

``eco/rtl.patch`` adds the 8-bit address of the last beat written to ``smx_score_input``, on the
write gate's clock, and DUPLICATE in ``smx_reg_file`` on the error gate's clock, whose enable
already covers every edge where it changes, so no clock gate is added. ``make eco-synth``
resynthesises the patched copy with 1.0.1's settings on the recovered tile's views.

``eco/cone_diff.py`` compares that netlist with 1.0.1's (``runs/reports/v1_1_eco.txt``).
Synthesis maps much unchanged logic anew: 831 endpoints have cones of another structure, and 822
of them give the same values on 4,096 random leaf values. The nine that differ are the D inputs of
``u_reg_file.access_rdata[0]`` to ``[8]``, as the change predicts (the read multiplexer's new
entry, and ID bits 0 and 1). Seventeen registers are new and none is removed. The patched
netlist's cones of those 26 endpoints hold 162 gates. Random values prove nothing, and sign-off's
``equiv`` of the final netlist against the patched netlist is the proof.

``eco/patch_database.tcl`` then, in one session on a copy of 1.0.1's recovered ``6_final.odb``:

- copies the 162 gates as ``eco11_1`` to ``eco11_162`` and the 17 flops under their RTL names, in
  RVT (XOR and XNOR in LVT, since the kit's RVT fast views lack some of their arcs), the flops as
  SDFHx1;
- moves the nine changed D pins to the copies and sweeps the 35 gates that this leaves dead (29
  from synthesis, 6 repair buffers);
- connects each leaf to the net of its driver's buffer tree that a swept gate freed, or else the
  nearest, and puts a buffer of its own (``eco11_tap_1`` to ``_15``) at the tap where the gate is
  more than 20 um away;
- clocks the nine DUPLICATE flops from ``clknet_1_0__leaf_u_reg_file.clock_error`` and the eight
  address flops from ``clknet_1_0__leaf_u_score_input.clk_write``, the leaves of their gates'
  trees where the other flops of those gates sit, gives them the nearest scan flop's scan enable,
  and puts each group into the chain in front of an old flop on the same leaf
  (``u_reg_file.error[2]`` in chain 0, ``u_score_input.write_count[4]`` in chain 3), so that the
  new chain links see no skew; the new flops have the synchronous ``rst_n`` term of the other
  flops in their blocks, as the patched RTL gives;
- places the new cells with every old cell locked (``check_placement`` passes, no old cell moves,
  largest move 7.7 um);
- runs ``repair_design`` on placement parasitics for the new nets alone, with every old cell and
  old signal net held by the database's own dont_touch flag while it runs and only RVT cells
  allowed; it resized 17 new cells and added 34 buffers on 16 nets (``eco11_repair_1`` to
  ``_34``), and the new cells were legalised again with the old ones locked;
- routes the touched nets as above.

``eco/eco_timing.tcl`` extracts the routed ECO and swaps the ECO's own cells on paths under 5 ps
to faster flavours, keeping 15 ps of hold on each, and fails if any path still misses; no old cell
is swapped. ``eco/chain_record.py`` writes the chain record, and ``eco/net_changes.py`` lists the
nets that differ from 1.0.1's layout.

Runs
====

All six ran on closure-11's build (a copy under ``/var/cache``) at the pinned thread counts, on
the machine of "Release 1.0.1" (15 cores, 47 GB).

eco11-1 (patch placed at the endpoints, clock roots rewritten)
  Routing of 293 nets took 16 min 13 s (passes of 838, 109, 110, 14 and 0 violations, peak 23.8
  GB). The flow's timing report read setup -43.3 ps at SS on ``u_reg_file.access_rdata[5]`` (the
  status compare's gates in RVT near the register file, with long wires back to
  ``u_p_output``'s pointers) and -6.3, -4.1 and -2.9 ps on three ``u_p_output.g_bank[3]`` paths,
  which were +10 ps or better in 1.0.1: the wire to the new gates hung on the pointer tree's
  45-load leaf ``place11272``. A trial of ``eco_timing.tcl`` on it met the ECO's own path with
  eight swaps and failed on the three old paths, which ECO cells alone could not fix (it read the
  tree's constraints then, whose extra hold uncertainty also gave two hold misses that 1.0.1 has in
  them too, so the stage now reads the stage's own constraints).
  ``signoff run --only frozen,equiv`` passed ``equiv`` (8,430 registers, 1,149 outputs and 3,764
  macro inputs proved) and counted 595 nets rerouted.
eco11-2
  Stopped by hand in its first pass, to take the restore of the held nets in first.
eco11-3 (freed taps, gates moved halfway to their taps, held nets restored)
  Routing of 291 nets took 16 min 32 s (939, 98, 75, 1, 1, 0). The g_bank paths were back, but the
  moved gates stretched the status compare, and ``access_rdata[5]`` read -423.7 ps, -199.5 ps
  after every swap. The stage failed, as it must.
eco11-4 (freed taps, tap buffers, gates at their endpoints)
  04:52:35 to 05:20:37: patch and routing of 306 nets 19 min (detailed routing 16 min 37 s,
  passes of 906, 114, 101, 7 and 0 violations), the timing stage 1 min (setup -91.2 ps before,
  +3.6 ps after nine swaps), the finish 8 min. Its sign-off passed 30 checks, setup +6.5 ps at SS
  and hold +3.6 ps at FF among them, and failed ``electrical``: 29 pins over the 320 ps slew
  limit at SS, up to 594 ps at ``eco11_24/B`` behind the tap buffer ``eco11_tap_6``, and at the
  new address flops' chain links and outputs, all on new nets.
eco11-5 (as eco11-4, with ``repair_design`` on the new nets)
  Routing of 340 nets, passes of 1,183, 120, 111, 7 and 0. The repair held the old cells and nets
  with ``set_dont_touch``, on the supply nets too, and the flags stayed in the database, so the
  final ``global_connect`` left 208,022 supply pins on no supply net and the final gate failed.
  The hold is now set on the database's flags, on signal nets only, and taken off right after
  the repair.
eco11-6 (the final form)
  06:19:38 to 06:48:11 (28 min 33 s). Patch, repair and routing of 340 nets took 19 min (detailed
  routing 16 min 38 s, passes of 1,183, 120, 111, 7 and 0 violations, no pin without access point,
  peak 23.9 GB; all 225 held nets restored, none moved), the timing stage 1 min (setup -80.2 ps
  before, +2.8 ps after nine swaps on the status compare behind read-data bit 5), the finish 8
  min. The final gate passed in both modes.

.. list-table:: eco11-6 against 1.0.1's recovered top (the flow's extracted timing report)
   :header-rows: 1

   * - Figure
     - 1.0.1 recovered (closure-11)
     - 1.1 (eco11-6)
   * - setup WNS at SS, ``func``
     - +3.7 ps
     - +2.8 ps
   * - hold WNS at FF, ``func``
     - +3.3 ps (``u_p_output.write_pointer[1]_reg/SI``)
     - +2.4 ps (the same endpoint)
   * - port skew at SS
     - 40.3 ps
     - 39.5 ps
   * - registers on ``clk``
     - 8,358
     - 8,375

Cells and nets
--------------

Sign-off counts what ``[frozen]`` compares, and 1.1's goals hold these counts of eco11-6
(``runs/reports/v1_1_net_changes.txt``):

- cells added 228: 162 copied gates, 17 flops, 15 tap buffers and 34 repair buffers;
- cells removed 35, each named under ``except``, with the 17 new flops, whose clock pins the clock
  tree gains;
- nets rerouted 420: 228 new nets, the 35 nets of the swept gates, 112 old nets that the ECO
  touched and whose wires it removed (taps on the leaves' trees, the two clock leaves, scan-enable
  nets and chain links, each named in the ECO's record), 0 for a pin without access point, and 45
  neighbours that the router moved, listed by name, none of them a clock net.

Sign-off of eco11-6
-------------------

``signoff run signoff/spadefish_smx.v1_1.toml`` passed: SIGNOFF PASS, setup +3.2 ps at SS and
hold +2.4 ps at FF in ``func`` and ``shift``, ``electrical`` with no slew, load or fanout miss,
``equiv`` against the patched netlist, ``frozen`` with the except list above, and the goals at the
counts above (``runs/reports/v1_1_signoff.txt``). Release 1.1's record ("Release 1.1") has the
project's own checks and the ``--release`` run.

Still unchecked: the ECO has not run inside one ``make signoff`` from a clean checkout, and the
router's first two passes still cover the whole die.

