# Spadefish-SMX

Spadefish-SMX is the online-softmax exponential unit of a GPU shader core. It takes 64 BF16
attention scores a cycle from the tensor unit, keeps the running maximum of each row, and returns
P = 2^(x - M) in BF16 with the row's shift, so that the tensor unit can rescale its accumulator.
Each row's maximum and FP32 sum leave on a statistics port at the end of a query block. The block
holds sixteen score-buffer SRAMs, two statistics register files and eight hardened tiles of eight
exp lanes (`smx_tile`), and it is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

<img src="doc/images/spadefish_smx.png" alt="routed top" width="240">

## Targets and results

Figures come from run closure-1 (records in `runs/`): one `make signoff` from a clean checkout of
commit `c22a9bc` into an empty build folder, moved to commit `b2b702e` (a change to the routed
ECO's write alone) before its ECO stage, which rebuilt both levels from synthesis to GDS, ran
`signoff` on each with `--record` and then the project's own checks and the hand-off views
(`runs/closure-1.rst`). The tile is signed off (SIGNOFF PASS). The top is not: its run ended SIGNOFF FAIL, where the only failed item was the pending row of the IR drop, which now passes (the row is removed since); slack, clocks and electrical are open and on the pending list (`tb/pending`).

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1111 ps at SS, hold at SS and FF, 5% OCV, 35/8 ps uncertainty | setup +54.1 ps (SS), hold +8.4 ps (FF), TNS 0, both modes; SIGNOFF PASS | closure-1 |
| clock, top | as above, both modes | setup -7.3 ps (SS, 3 endpoints, `p_ready` into `u_p_output.read_pointer[2]_reg`); hold and recovery met at every corner in both modes | closure-1 |
| flat timing, both levels | as above | func: setup -21.6 ps (SS, `p_ready`), hold +3.1 ps (SS), -2.2 ps (FF, inside `u_tile0`); shift: setup +930.4 ps, hold +8.8 ps | closure-1, `make flat-timing` |
| clock tree, top | port skew at most 55.5 ps, clock slew at most 60 ps | port skew 96.4 ps (SS), 57.7 ps (FF), 71.5 ps (TT); slew 66.1 ps (TT, 13 pins); SS spread 147.3 ps; 8,979 hold buffers | closure-1, `clock_6_final.txt` |
| slew, capacitance, fanout | 320 ps slew at SS | 2 pins over (334.4 ps at most), none on the scan enable | closure-1 |
| throughput | one key tile every 256 cycles at 8 lanes | 256 cycles, `LANES` = 8 | closure-1 bench |
| buffer read to P on the pins | at most 16 cycles | 12 cycles | specification, bench |
| exp approximation | BF16 P, round to nearest even | max relative error 0.412% (fixed-point score), 0.420% (true score), every BF16 input | model test |
| static IR drop | 0.3% tile, 2.7% top | tile 0.084%; top 2.13% (VDD and VSS), at the register files | closure-1 |
| Vt mix | SLVT at most 32%, RVT at least 30% of cells, each level | tile SLVT 0.2%, RVT 0.5%; top SLVT 0.8%, RVT 0.5% (no recovery in this run); recovery of closure-1's tile in trial vt-tile-2: RVT 72.4%, SLVT 0.1% | closure-1, `make vt-mix`; trial vt-tile-2 |
| TT leakage | before and after recovery | tile 0.030 mW, top 2.40 mW of its own and its macros' (no recovery in this run); tile 0.014 mW after the recovery of trial vt-tile-2 | closure-1, `make leakage`; trial vt-tile-2 |
| tile utilization | 58% at the start | 58.8% at floorplan | floorplan check |
| channels between tiles | at most 12 um | 12.00 um | floorplan check |
| outline | 2:1, long west edge; die-area goals 95,660 and 3,957 um2 | 218.7 x 437.4 um (95,659 um2); tile 3,956.4 um2 | closure-1 |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, LVS clean, DRC clean outside the stock rules | closure-1 |
| scan | full scan, shift at 100 MHz | 9 top chains and the tile chain flushed on the final netlists; a skipped flop fails | closure-1, `make scan-shift` |
| testbench | mutants 85% / 70%, coverage 90% | both levels pass bench, mutants and coverage | closure-1 |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL of both
levels at full size, frozen; the testbenches, mutants and coverage; the tile from synthesis to
GDS and its views, with SIGNOFF PASS; the top from synthesis to GDS with its own clock tree (a
spine down the central channel), asynchronous reset inputs, a scan enable buffer tree, the M8
straps under the bumps, and an ECO by Vt swaps that meets hold at every corner without routing
again; the top's static IR drop; the hand-off views.

Open, each in `tb/pending` with its figure: the top's setup on `p_ready` (-7.3 ps), its port skew
and clock slew (the output bank's registers sit about 100 ps after the mean arrival behind gates
clocked for `p_ready`), two slew misses on SLVT cells, the Vt mix and leakage at both levels
(the recovery is a stage of its own, tried on the tile in vt-tile-2), and flat timing where it
fails. The design is therefore not signed off. The tree trial top-cts-9 met the port skew and
spread at the tree and leaves `p_ready` 25 ps short there (`runs/spadefish_smx-cts.rst`).

## RTL freeze

The RTL is frozen at commit `4715c47`; nothing under `rtl/` has changed since. The outlines that
the floorplan at the specified utilization gives are recorded with it:

| level | die | die area |
|---|---|---|
| `smx_tile` | 45.792 x 86.400 um | 3,956.4 um2 |
| `spadefish_smx` | 218.7 x 437.4 um | 95,659 um2 |

From here on an RTL change needs a reason from a report, a review or a failing test, and a record
in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact reference model and its test |
| `rtl/` | SystemVerilog, one module per file; `smx_pkg.sv` holds `LANES` |
| `tb/` | top and tile testbenches, the project's SRAM and clock-gate models, `tb/pending` |
| `tests/` | vector generator and vectors (`tests/cases/`), the four-state reset check (`tests/reset_x/`), the scan shift simulation (`tests/scan/`) |
| `flow/` | synthesis, constraints by mode, floorplan, pins, power grid, scan, placement, clock tree and routing hooks per level |
| `signoff/` | sign-off configuration per level and the locked limits |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, Vt mix, TT leakage, bump model |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. Sign-off is the
machine's `signoff` command: only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs the model test, the four-state reset simulation (and its planted fault, which must
fail), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile's flow
through global placement with its gates, `signoff run --early` on both levels, and the floorplan
and scan check (and the same check on a bad settings file, which must fail).

`make signoff` rebuilds both levels from synthesis to GDS, runs `signoff` on each (the tile's run
beside the top's flow) with `--record`, and then the project's own checks: flat timing in both
modes at SS and FF (`flat-timing`), the scan shift through every chain of both levels
(`scan-shift`), the Vt mix (`vt-mix`) and TT leakage (`leakage`), and the hand-off views
(`handoff`: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/handoff`). Every step
runs, and the target fails at the end if any failed. From an empty build folder it takes about
four hours on this 15-core machine, over an hour of it in the top's detailed routing (signoff-1
and signoff-2).
Tile utilization and the channels between tiles are held by the floorplan check of `make
check`. The skew at the port registers is judged by the `clocks` check of `signoff` itself;
`flow/common/clock_report.tcl` writes the tree's latency, spread, port skew, clock slew and
buffer counts of each stage for the records in `runs/`, and judges nothing.
The stages can also be run alone: `make tile` (`tile-synth` to `tile-views`) and `make top`
(`top-place` to `top-finish`), each starting from the database of the stage before. The top's
route stage ends with an ECO on the routed, filled database (`flow/spadefish_smx/eco.tcl`) that
fixes the last slew and hold misses by Vt swaps alone, so that no net is routed again. The
leakage recovery by Vt swap (`flow/common/vt_recover.tcl`, `make tile-recover` and `make
top-recover`) is a stage of its own on the closed design and not part of `make signoff`
(`runs/leakage-recovery.rst`). `make clock-images` draws both levels' routed clock trees into
`doc/images/`.
