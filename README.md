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

Release 1.0.1 is commit `295a5bb` (tag `v1.0.1`, `runs/release-1.0.1.rst`). Two `make signoff`
runs of that commit, each from a clean checkout into an empty build folder at the same thread
counts, one of them with the machine loaded beside it (runs closure-11 and closure-12), ended
with every step passed and the same figures at both levels, closed and after leakage recovery
(`make compare-runs`): SIGNOFF PASS in `func` and `shift` at every corner, with flat timing, the
scan shift, the Vt mix and leakage passing, and the committed hand-off views found equal by
`[[rebuilt]]`. `signoff run --release` passed on both recovered levels of closure-11's build. Its
flow has no fallback and no step that picks its result by time, and the slew behind `place11096`
is repaired after global routing, so that the routed ECO routes no net. The commits after
`295a5bb` add the release's records and the tools that compared and probed its runs
(`make compare-runs`, `make eco-route-trial`, `make eco-route-probe`); none of them is an input
of `make signoff`, so the README at `295a5bb` itself still calls 1.0.1 unreleased.

Release 1.0 (commit `17482fa`) does not rebuild on a slower machine: a `make signoff` of it there
let the routed ECO's routing time out, fell back to another top, and that top failed sign-off on
one slew (`runs/release-1.0.rst`). Release 1.0.1 replaces it, with the same RTL and function.

Figures come from runs closure-11 and closure-12, whose figures are the same, unless a row names
another run; closure-10, which built the same design stage by stage, gave them too. The layout
pictures (the top above, its placement, the recovered tile) are the files that closure-11 wrote,
byte for byte the committed ones; the top's clock-tree picture and the IR map come from
closure-9, whose placement and tile are the same.

### Releases

| release | commit | the run that built it | sign-off record | state |
|---|---|---|---|---|
| 1.0 | `17482fa` (tag `v1.0`) | closure-9, a clean `make signoff` of `fb7d9bf` | `runs/release-1.0.rst` | replaced: a `make signoff` of `17482fa` on a slower machine built another top, which failed sign-off |
| 1.0.1 | `295a5bb` (tag `v1.0.1`) | closure-11 and closure-12, two clean `make signoff` runs of `295a5bb`, the second on a loaded machine (the design first built by closure-10, stage by stage) | `runs/release-1.0.1.rst` | released: every step passed in both runs with the same figures; `--release` passes on both recovered levels |

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1111 ps at SS, hold at SS, TT and FF, 5% OCV, 35/8 ps uncertainty | closed: setup +54.1 ps (SS), hold +8.4 ps (FF), TNS 0, both modes; recovered: setup +10.2 ps (SS), hold +8.6 ps (FF); SIGNOFF PASS closed and recovered, and `--release` on the recovered tile | closure-11, closure-12 (the same as closure-9 and closure-10) |
| clock, top | as above, both modes | closed: setup +34.4 ps (SS), hold +3.3 ps (FF), +14.3 ps (TT), +23.2 ps (SS); recovered: setup +10.0 ps (SS), hold +3.3 ps (FF); TNS 0; SIGNOFF PASS closed and recovered | closure-11, closure-12 |
| flat timing, both levels | as above | closed: func setup +24.5 ps (SS), hold +3.3 ps (FF); shift hold +12.3 ps (FF); recovered: func setup +10.0 ps (SS), hold +3.3 ps (FF); shift hold +12.3 ps (FF) | closure-11, closure-12, `make flat-timing` |
| clock tree, top | port skew at most 55.5 ps, clock slew at most 60 ps | port skew 40.3 ps (SS), 34.5 ps (TT), 32.2 ps (FF) at `u_row_stats.capture_sums[175]_reg`; clock slew 50.5 ps; the tile 25.0 ps and 15.5 ps | closure-11, closure-12, `clock_6_final.txt` |
| slew, capacitance, fanout | 320 ps slew at SS | no miss at any corner (`electrical` passes at both levels); the routed ECO has no edit and routes no net | closure-11, closure-12 |
| throughput | one key tile every 256 cycles at 8 lanes | 256 cycles, `LANES` = 8 | closure-9 sign-off figures |
| buffer read to P on the pins | at most 16 cycles | 12 cycles | specification, bench |
| exp approximation | BF16 P, round to nearest even | max relative error 0.412% (fixed-point score), 0.420% (true score), every BF16 input | model test |
| static IR drop | 0.3% tile, 2.7% top | tile 0.084%; top 2.22% closed, 2.21% recovered (worst rail, VSS; VDD 2.13% at the register files) | closure-11, closure-12 (tile closure-9) |
| Vt mix | SLVT at most 32%, RVT at least 30% of cells, each level | closed: tile SLVT 0.2%, RVT 0.5% of 19,679; top SLVT 1.0%, RVT 1.8% of 44,046. Recovered: tile SLVT 0.1%, RVT 72.6%; top SLVT 0.8%, RVT 75.8% | closure-11, closure-12, `make vt-mix` |
| TT leakage | before and after recovery, per level and for the block | tile 0.03026 to 0.01430 mW; top with its SRAM and register-file models 2.39863 to 2.36058 mW; block (eight tiles and the top) 2.641 to 2.475 mW, Liberty state average | closure-11, closure-12, `make leakage` |
| tile utilization | 58% at the start | 58.8% at floorplan | floorplan check |
| channels between tiles | at most 12 um | 12.00 um | floorplan check |
| outline | 2:1, long west edge; die-area goals 95,660 and 3,957 um2 | 218.7 x 437.4 um (95,659 um2); tile 3,956.4 um2 | closure-9 |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations; sign-off `routing`, `lvs`, `drc` and `goals` pass at both levels, closed and recovered (the top's DRC on a sample of 194 of 968 windows, the markers in the rules that stock blocks break too not judged) | closure-11, closure-12 |
| scan | full scan, shift at 100 MHz | 9 top chains and the tile chain flushed on the closed and the recovered netlists; a skipped flop fails | closure-11, closure-12, `make scan-shift` |
| testbench | mutants 85% / 70%, coverage 90% | both levels pass bench, mutants and coverage | closure-11, closure-12 sign-off (closure-9: top mutants 96.7%, control 90.0%, lines 100%, branches 99.5%) |
| hand-off views | LEF and SS/FF Liberty committed, rebuilt | `rebuilt` passes (3 of 3); `--release` passes on the recovered top (32 checks) and tile (29) | closure-11, closure-12; `--release` on closure-11 (release-1.0 for 1.0's views) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL of both
levels at full size, frozen; the testbenches, mutants and coverage; both levels from synthesis to
GDS with SIGNOFF PASS, closed and after leakage recovery (release 1.0.1: two clean `make
signoff` runs of one commit, closure-11 and closure-12, the second on a loaded machine, with the
same figures; closure-9 for release 1.0): setup and hold at every corner in both
modes, the clocks (port skew and clock slew), slew, capacitance and fanout, IR drop, routing, LVS,
DRC, die-area goals, power and the function checks; the top's own clock tree (a spine down the
central channel, the registers balanced to the median arrival with a last round on the port
registers, the output bank's gates clocked for `p_ready`), asynchronous reset inputs, a scan
enable buffer tree, the M8 straps under the bumps, the resize of long wires' drivers after global
routing, and a routed ECO by Vt swaps alone that routes no net; a flow with no fallback and no
step that picks its result by time; flat timing of the closed and the recovered levels in both
modes at SS and FF; the scan shift; the leakage recovery as a stage of its own, which brings both
levels inside the Vt mix; the hand-off views, with the LEF and Liberty committed in `handoff/` and
compared by `[[rebuilt]]`; the hand-off notes (`doc/handoff.rst`); `signoff run --release` on the
recovered levels of closure-11 (release 1.0.1), closure-10 and closure-9 (release 1.0); the
comparison of two builds (`make compare-runs`).

Open, each in `tb/pending` with its reason: the routing of ECO edits on the touched nets alone,
which `make signoff` does not exercise, since its ECO has no edit (`eco_route_touched`: one trial
with closure-7's edit on closure-11's routed top converged to 0 violations in six passes, 41
minutes, where closure-7's had been stopped in its third; where the 466 violations of its first
three passes lay was not read); test gaps of the benches (no scan shift in the function benches, two-state
simulation, same-edge cases that the design cannot arrange, and three mutants that no input can
reach), the tiles' clock-pin wire that the tile's view cannot follow (`tile_clock_wire`, covered
by flat timing), and one ECO summary reading (`eco_summary_line`). About a fifth of the top's cells
are hold buffers (9,484 of 44,046); `make hold-buffers` counts them by cause for later work
(`runs/closure-10.rst`, on closure-10's build, whose design closure-11 and closure-12 rebuilt). The layout holds no spare cells. The SRAM and register-file timing and
power rest on typical views only (sign-off's notes), and the GDS holds them as empty cells, since
the kit ships only stubs of them. Sign-off's DRC of the top runs on a sample of its windows. No
ATPG patterns are delivered.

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
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, Vt mix, TT leakage, bump model, IR trace, GDS summary, hold buffers by cause, the comparison of two builds, the ECO routing probe |
| `handoff/` | the committed hand-off LEF and SS/FF Liberty (generated by `make handoff`, copied by `make handoff-commit`) |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. Sign-off is the
machine's `signoff` command: only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs the model test, the four-state reset simulation and the counter-wrap run (each with its
planted fault, which must fail), the GDS summary script on a file that is no layout (which must
fail), the hold-buffer merge on a bad line (which must fail), the comparison of two builds on
small cases (equal where only times, GDS dates or netlist source attributes differ; failing on
another hold slack, an output cut short and a moved GDS box), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile's flow
through global placement with its gates, `signoff run --early` on both levels, and the floorplan
and scan check (and the same check on a bad settings file, which must fail).

`make signoff` rebuilds both levels from synthesis to GDS and signs them off, closed and then
recovered, in one run from an empty build folder (2 hours 56 minutes in closure-9 on a 15-core
machine; 2 hours 50 minutes in closure-11, with another run beside it for half of that time;
closure-10's stages on a slower machine of the same kind took about five hours in all):

1. the tile from synthesis to GDS and its views;
2. beside the top's flow: the tile's `signoff` run, its leakage recovery (`make tile-recover`: Vt
   swaps on the routed tile, finished in the flow variant `recovered`, with its own views) and the
   recovered tile's `signoff` run (`signoff/smx_tile.recovered.toml`);
3. the top from synthesis to GDS on the closed tile's views, with its routed ECO;
4. the closed top's `signoff` run, beside the top's recovery on the recovered tile's views (`make
   top-recover`) and the hand-off views of the recovered top (`handoff`: GDS, LEF, SS and FF
   Liberty, netlist, SPEF and SDC in `build/handoff`, and the GDS summary `make gds-summary`);
5. the recovered top's `signoff` run (`signoff/spadefish_smx.recovered.toml`), which also compares
   the committed LEF and Liberty in `handoff/` with the ones just built (`[[rebuilt]]`), then the
   project's own checks on both the closed and the recovered levels: flat timing in both modes at
   SS and FF (`flat-timing`, `flat-timing-recovered`), the scan shift through every chain
   (`scan-shift`, `scan-shift-recovered`), the Vt mix (`vt-mix`, `vt-mix-recovered`; the closed
   tile judged against the mix must fail) and TT
   leakage (`leakage`, `leakage-recovered`).

After a release run, `make handoff-commit` copies the LEF and Liberty into `handoff/`, and
`signoff run signoff/NAME.recovered.toml --release` judges each level's release bars. `make
compare-runs RUN_A=BUILD RUN_B=BUILD RUN_A_LOG=LOG RUN_B_LOG=LOG` compares two builds of `make
signoff` (`scripts/compare_runs.py`): each sign-off run's verdict, figures, check items and the
SHA-256 of every input it read, at both levels, closed and recovered, and the result lines of the
two outputs of `make signoff`; times are left out. `make eco-route-probe` runs one routing pass
of the routed ECO on a copy of the routed top, with or without an edit, and counts the router's
violations on the touched nets and on the others (`scripts/eco_route_probe.tcl`).

Each `signoff` run records its figures (`--record`); the recovered configurations keep the
levels' names, so the locked limits apply, and add `[frozen]` against the closed layout. Every
step runs, and the target fails at the end if any failed. The closed levels' own steps took
about five hours from an empty build folder on the 15-core machine of closure-1; the whole run,
recovery included, took 2 hours 53 minutes in closure-6 and 3 hours in closure-8, whose routed
ECO routes every signal net again (36 minutes).
Tile utilization and the channels between tiles are held by the floorplan check of `make
check`. The skew at the port registers is judged by the `clocks` check of `signoff` itself;
`flow/common/clock_report.tcl` writes the tree's latency, spread, port skew, clock slew and
buffer counts of each stage for the records in `runs/`, and judges nothing.
The stages can also be run alone: `make tile` (`tile-synth` to `tile-views`) and `make top`
(`top-place` to `top-finish`), each starting from the database of the stage before. After the
flow's global routing of the top, `flow/spadefish_smx/grt_slew.tcl` upsizes the drivers of long
wires whose slew the global routes' estimate reads too low (the net behind `place11096` read
196.6 ps there and 328.6 ps routed). The top's
route stage ends with an ECO on the routed, filled database (`flow/spadefish_smx/eco.tcl`) that
fixes slew and hold misses by Vt swaps, which need no routing, and then routes, in a second
session on a fresh read of the swapped database, any edit that swaps cannot make (`eco_edits.tcl`,
`eco_route.tcl`: a larger driver, delay cells), only on the nets that the edits touch. A routing
failure, a routing miss or the guard time-out of four hours fails the stage and `make signoff`;
no stage picks its result by time or falls back to another design. Its first round swaps the
clock buffers of late port registers to a faster flavour (`eco_port_skew.tcl`). The
leakage recovery by Vt swap (`flow/common/vt_recover.tcl`, `make tile-recover` and `make
top-recover`, or `make recover` for both) is a stage of its own on the closed design
(`runs/leakage-recovery.rst`). `make clock-images` draws both levels' routed clock trees into
`doc/images/`.
