========
Releases
========

A release of Spadefish-SMX is one commit, and every figure of a release comes from a run of that
commit or of the design it holds. Release 1.0 is commit 17482fa, release 1.0.1 is commit 295a5bb,
release 1.1 is commit a863894 and release 1.1.1 is commit 25e13ce. The tags ``v1.0``, ``v1.0.1``,
``v1.1`` and ``v1.1.1`` point at those commits, but they are only a convenience and may be missing
from a checkout, so the records always name the commit.

Each release has a record of its own, "Release 1.0", "Release 1.0.1", "Release 1.1" and "Release
1.1.1", with its runs, its
``--release`` runs and what its commit holds. The history of the releases and the state of the
design at release 1.0.1 are kept here.

Release 1.0
===========

Release 1.0 (commit 17482fa) holds the design that run closure-9 built, a clean ``make signoff``
of fb7d9bf in which both levels ended SIGNOFF PASS, closed and after leakage recovery.
``signoff run --release`` passed on both recovered levels of closure-9's build.

The release does not rebuild on a slower machine. A ``make signoff`` of 17482fa there let the
routed ECO's routing time out, the stage fell back to another top, and that top failed sign-off
on one slew ("Release 1.0", section "The run that showed the fault"). Release 1.0.1 replaces it,
with the same RTL and function.

Release 1.0.1
=============

Release 1.0.1 is commit 295a5bb. Two ``make signoff`` runs of that commit, each from a clean
checkout into an empty build folder at the same thread counts, one of them with the machine loaded
beside it (runs closure-11 and closure-12), ended with every step passed and the same figures at
both levels, closed and after leakage recovery (``make compare-runs``). Both levels were SIGNOFF
PASS in ``func`` and ``shift`` at every corner, flat timing, the scan shift, the Vt mix and leakage
passed, and ``[[rebuilt]]`` found the committed hand-off views equal to the ones built.
``signoff run --release`` passed on both recovered levels of closure-11's build. Run closure-10,
which built the same design stage by stage, gave the same figures, and ``--release`` passed on its
recovered levels too.

The flow of 1.0.1 has no fallback and no step that picks its result by time. The slew behind
``place11096`` is repaired after global routing, so the routed ECO routes no net.

The commits after 295a5bb add the release's records and the tools that compared and probed its
runs (``make compare-runs``, ``make eco-route-trial``, ``make eco-route-probe``). None of them is
an input of ``make signoff``, which is why the README at 295a5bb itself still calls 1.0.1
unreleased.

Figures and pictures
--------------------

The README's table of results gives the figures of runs closure-11 and closure-12, which are the
same, unless a row names another run. The layout pictures in ``doc/images`` (the routed top, its
placement and the recovered tile) are the files that closure-11 wrote, byte for byte the committed
ones. The top's clock-tree picture and the IR map come from closure-9, whose placement and tile
are the same.

What is closed at 295a5bb
-------------------------

The figures of everything below come from runs closure-11 and closure-12 unless another run is
named.

- The specification, the interface and the table of the design review.
- The reference model.
- The RTL of both levels at full size, frozen (see `The RTL freeze`_).
- The testbenches, mutants and coverage.
- Both levels from synthesis to GDS with SIGNOFF PASS, closed and after leakage recovery, in two
  clean ``make signoff`` runs of one commit with the same figures, the second on a loaded machine
  (closure-9 for release 1.0). This covers setup and hold at every corner in both modes, the
  clocks (port skew and clock slew), slew, capacitance and fanout, IR drop, routing, LVS, DRC, the
  die-area goals, power and the function checks.
- The top's own clock tree. It is a spine down the central channel, with the registers balanced
  to the median arrival, a last round on the port registers, and the output bank's gates clocked
  for ``p_ready``.
- The asynchronous reset inputs, the scan enable buffer tree and the M8 straps under the bumps.
- The resize of long wires' drivers after global routing, and a routed ECO by Vt swaps alone that
  routes no net.
- A flow with no fallback and no step that picks its result by time.
- Flat timing of the closed and the recovered levels in both modes at SS and FF, and the scan
  shift.
- The leakage recovery as a stage of its own, which brings both levels inside the Vt mix.
- The hand-off views, with the LEF and Liberty committed in ``handoff/`` and compared by
  ``[[rebuilt]]``, and the hand-off notes.
- ``signoff run --release`` on the recovered levels of closure-9 (release 1.0), of closure-10 and
  of closure-11 (release 1.0.1).
- The comparison of two builds (``make compare-runs``).

What is open at 295a5bb
-----------------------

Each of these items is on the pending list (``tb/pending``) with its reason.

- The routing of the ECO's edits on the touched nets alone (``eco_route_touched``). ``make
  signoff`` does not exercise it, since its ECO has no edit. One trial with closure-7's edit on
  closure-11's routed top converged to 0 violations in six passes and 41 minutes, where
  closure-7's own routing had been stopped in its third pass. Where the 466 violations of the
  trial's first three passes lay was not read ("Release 1.0.1", section "The ECO's routing of
  touched nets").
- The test gaps of the benches. The function benches drive no scan shift, the simulation is
  two-state, some same-edge cases cannot be arranged by the design, and three mutants cannot be
  reached by any input.
- The tiles' clock-pin wire, which the tile's view cannot follow (``tile_clock_wire``). Flat
  timing covers it.
- One reading of the ECO's summary (``eco_summary_line``).

Some limits stand beside the pending list. About a fifth of the top's cells are hold buffers
(9,484 of 44,046), and ``make hold-buffers`` counts them by cause for later work, on closure-10's
build, whose design closure-11 and closure-12 rebuilt ("Run closure-10"). The layout holds no spare
cells. The SRAM and register-file timing and power rest on typical views only (sign-off's notes),
and the GDS holds those macros as empty cells, since the kit ships only stubs of them. Sign-off's
DRC of the top runs on a sample of its windows. No ATPG patterns are delivered.

Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0.1. It adds the register DUPLICATE at 0x1C, which
names the beat that set ERROR.duplicate, and its ID reads 0x534D5802 where 1.0 and 1.0.1 read
0x534D5801. The ports, the pins, the outline, the tile and every other register stay those of
1.0.1. The Interface document (section "Registers") and the Specification (section "Error
registers") define the change. Release 1.1 is commit a863894, built by run eco11-6 from 1.0.1's
recovered top by the ECO's stages on a copy of closure-11's build, and SIGNOFF PASS in ``func``
and ``shift`` at every corner, with ``--release`` ("Release 1.1"). "ECO of release 1.1" records
the routing fix that came first, the patch and the six ECO runs. One ``make signoff`` from a clean
checkout that builds 1.0.1 and then 1.1 has not run yet.

The RTL freeze
==============

The RTL was frozen at commit 4715c47, and releases 1.0 and 1.0.1 carry the RTL of that commit
unchanged. The outlines that the floorplan gives at the specified utilization were recorded with
the freeze (Specification, section "Outlines at RTL freeze"): ``smx_tile`` 45.792 x 86.400 um
(3,956.4 um2) and ``spadefish_smx`` 218.7 x 437.4 um (95,659 um2). After the freeze an RTL change
needs a reason from a report, a review or a failing test, and a record in ``runs/``.
