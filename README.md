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

Figures come from run closure-4 (`runs/closure-4.rst`), one `make signoff` from a clean checkout
of commit `dc0b2bc` into an empty build folder, where the row names it; other rows come from run
closure-2 (`runs/closure-2.rst`: the top rebuilt from its clock tree at commit `9f164e2` on run
closure-1's placement, its ECO run again at `3e710eb`), as the row says. closure-4 signed off the
tile, closed and recovered (SIGNOFF PASS), and failed the closed top's sign-off on three classes:
port skew (67.2 ps at SS against 55.5 ps), one hold path on `p_ready` (-1.6 ps at FF) and one
slew (328.8 ps at SS against 320 ps). The machine that ran closure-4 was replaced before its last
steps (the recovered top's sign-off, scan shift, Vt mix, leakage and hand-off views) had been read,
and its build folder went with it, so the pictures and report excerpts in the repository are still
closure-2's. The Vt mix and leakage rows come from the recovery trials
(`runs/leakage-recovery.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1111 ps at SS, hold at SS and FF, 5% OCV, 35/8 ps uncertainty | setup +54.1 ps (SS), hold +8.4 ps (FF), TNS 0, both modes; SIGNOFF PASS; recovered: setup +10.15 ps, hold +8.6 ps, SIGNOFF PASS | closure-4 |
| clock, top | as above, both modes | setup met at SS (+25.0 ps after the ECO in the flow's view); hold -1.6 ps (FF) and -1.1 ps (TT), 1 endpoint, `p_ready` into `u_p_output.u_gate_meta.u_icg/ENA`; SIGNOFF FAIL | closure-4 |
| flat timing, both levels | as above | func: setup +23.4 ps, hold +12.8 ps (SS), setup +141.2 ps, hold -0.1 ps (FF); shift: hold -2.1 ps (FF), -2.3 ps (SS) | closure-4, `make flat-timing` |
| clock tree, top | port skew at most 55.5 ps, clock slew at most 60 ps | port skew 67.2 ps (SS), 51.8 ps (TT), 41.7 ps (FF), at `u_p_output.p_row[0]_reg`; clock slew passes in sign-off | closure-4, `clock_6_final.txt` |
| slew, capacitance, fanout | 320 ps slew at SS | one slew miss, 328.8 ps at SS on `_35656_/D` in both modes | closure-4 |
| throughput | one key tile every 256 cycles at 8 lanes | 256 cycles, `LANES` = 8 | closure-2 bench |
| buffer read to P on the pins | at most 16 cycles | 12 cycles | specification, bench |
| exp approximation | BF16 P, round to nearest even | max relative error 0.412% (fixed-point score), 0.420% (true score), every BF16 input | model test |
| static IR drop | 0.3% tile, 2.7% top | tile 0.084% (closure-1); top 2.12%, at the register files (closure-2); sign-off `ir` passes in closure-4 | closure-2, closure-4 |
| Vt mix | SLVT at most 32%, RVT at least 30% of cells, each level | closed: tile SLVT 0.2%, RVT 0.5%; top SLVT 1.0%, RVT 1.1%. Recovered in trials: tile SLVT 0.1%, RVT 72.6% of 19,679 cells (SIGNOFF PASS); top SLVT 0.8%, RVT 75.0% of 42,359 (on closure-2's top, which is not closed) | closure-2, `make vt-mix`; trials vt-tile-3, vt-top-5 |
| TT leakage | before and after recovery, per level and for the block | tile 0.0303 to 0.0143 mW; top's own cells 0.0753 to 0.0400 mW, with its SRAM and register-file models 2.3955 to 2.3602 mW; block (eight tiles, the top's own cells, the macros) 2.638 to 2.475 mW, Liberty state average | `make leakage`, `make leakage-recovered` in trials vt-tile-3, vt-top-5 |
| tile utilization | 58% at the start | 58.8% at floorplan | floorplan check |
| channels between tiles | at most 12 um | 12.00 um | floorplan check |
| outline | 2:1, long west edge; die-area goals 95,660 and 3,957 um2 | 218.7 x 437.4 um (95,659 um2); tile 3,956.4 um2 | closure-2, closure-1 |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations, LVS clean, DRC clean outside the 18 rules that stock blocks break too (194 of 968 windows run) | closure-2 |
| scan | full scan, shift at 100 MHz | 9 top chains and the tile chain flushed on the final netlists; a skipped flop fails | closure-2, `make scan-shift` |
| testbench | mutants 85% / 70%, coverage 90% | both levels pass bench, mutants and coverage | closure-2, closure-1 |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL of both
levels at full size, frozen; the testbenches, mutants and coverage; the tile from synthesis to
GDS and its views, with SIGNOFF PASS; the top from synthesis to GDS with its own clock tree (a
spine down the central channel, the registers balanced to the median arrival, the output bank's
gates clocked for `p_ready`), asynchronous reset inputs, a scan enable buffer tree, the M8 straps
under the bumps, and a routed ECO by Vt swaps; in the top's sign-off: setup including `p_ready`
(closure-2 and closure-4), clock slew and the static IR drop, and in closure-2 also port skew
and every slew limit, which closure-4 failed; the leakage recovery as a stage of
its own with the recovered levels' sign-off against the closed layouts, which signed off the
recovered tile (closure-4, and trial vt-tile-3 also with `--release`); the hand-off views and notes
(`doc/handoff.rst`).

Open, each in `tb/pending` with its figure: the top's sign-off in a clean run (closure-4: port
skew 67.2 ps at SS, rows `port_skew`; hold -1.6 ps at FF on `p_ready`, `ready_meta_hold`; one slew
of 328.8 ps, `slew_sized_driver`); flat hold at FF, -0.1 ps in func and -2.1 / -2.3 ps at FF / SS in
shift (`flat_timing`); the recovered top's sign-off, Vt mix and leakage from a run whose top is
closed (`vt_mix`, `tt_leakage`); and the release. The tree now ends with a round on the port
registers, aimed at the cause of the first two: trial closure-5, which routed the top with it on
a placement of the same inputs, read port skew 45.1 ps at SS routed (closure-4: 67.2 ps), and a
sign-off of its slack, clocks and electrical groups passed `clocks` and no longer read the hold
into the `p_ready` gate, but failed one new hold path at FF, -3.7 ps from `score_data[1015]`
(`input_hold_reference`), and the same slew (`runs/closure-5.rst`). No clean `make signoff` has
used the round yet. The design is therefore not signed off.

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

`make signoff` rebuilds both levels from synthesis to GDS and signs them off, closed and then
recovered, in one run from an empty build folder:

1. the tile from synthesis to GDS and its views;
2. beside the top's flow: the tile's `signoff` run, its leakage recovery (`make tile-recover`: Vt
   swaps on the routed tile, finished in the flow variant `recovered`, with its own views) and the
   recovered tile's `signoff` run (`signoff/smx_tile.recovered.toml`);
3. the top from synthesis to GDS on the closed tile's views, with its routed ECO;
4. the closed top's `signoff` run, beside the top's recovery on the recovered tile's views (`make
   top-recover`);
5. the recovered top's `signoff` run (`signoff/spadefish_smx.recovered.toml`), then the project's
   own checks on both the closed and the recovered levels: flat timing in both modes at SS and
   FF (`flat-timing`, `flat-timing-recovered`), the scan shift through every chain
   (`scan-shift`, `scan-shift-recovered`), the Vt mix (`vt-mix`, `vt-mix-recovered`) and TT
   leakage (`leakage`, `leakage-recovered`), and the hand-off views of the recovered top
   (`handoff`: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/handoff`).

Each `signoff` run records its figures (`--record`); the recovered configurations keep the
levels' names, so the locked limits apply, and add `[frozen]` against the closed layout. Every
step runs, and the target fails at the end if any failed. The closed levels' own steps took
about five hours from an empty build folder on this 15-core machine (closure-1); the recovery
adds its stage and the recovered levels' sign-off to that.
Tile utilization and the channels between tiles are held by the floorplan check of `make
check`. The skew at the port registers is judged by the `clocks` check of `signoff` itself;
`flow/common/clock_report.tcl` writes the tree's latency, spread, port skew, clock slew and
buffer counts of each stage for the records in `runs/`, and judges nothing.
The stages can also be run alone: `make tile` (`tile-synth` to `tile-views`) and `make top`
(`top-place` to `top-finish`), each starting from the database of the stage before. The top's
route stage ends with an ECO on the routed, filled database (`flow/spadefish_smx/eco.tcl`) that
fixes the last slew and hold misses by Vt swaps alone, so that no net is routed again. The
leakage recovery by Vt swap (`flow/common/vt_recover.tcl`, `make tile-recover` and `make
top-recover`, or `make recover` for both) is a stage of its own on the closed design
(`runs/leakage-recovery.rst`). `make clock-images` draws both levels' routed clock trees into
`doc/images/`.
