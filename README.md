# Spadefish-SMX

Spadefish-SMX is the online-softmax exponential unit of a GPU shader core. It takes 64 BF16
attention scores a cycle from the tensor unit, keeps the running maximum of each row, and returns
P = 2^(x - M) in BF16 with the row's shift, so that the tensor unit can rescale its accumulator.
Each row's maximum and FP32 sum leave on a statistics port at the end of a query block. The block
holds sixteen score-buffer SRAMs, two statistics register files and eight hardened tiles of eight
exp lanes (`smx_tile`). It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C)
with OpenROAD-flow-scripts and our own Tcl hooks ([specification](doc/specification.rst),
[interface](doc/interface.rst)).

<img src="doc/images/spadefish_smx_v1_1.png" alt="routed top" width="240">

The routed top of releases 1.1 and 1.1.1, which share their layout, as runs eco11-6, closure-13
and closure-14 wrote it byte for byte (release 1.0.1's picture, from closure-11, is `doc/images/spadefish_smx.png`).

## Targets and results

The 1.0.1 figures are those of release 1.0.1 (commit `295a5bb`) from runs closure-11 and
closure-12, which agree, unless a row names another run. The 1.1 figures are those of release 1.1
(commit `a863894`) from run eco11-6, its ECO on closure-11's build of 1.0.1, and its sign-off. Run
closure-13, one `make signoff` of `fc7590a` from an empty build folder, built both releases again
with the same sign-off figures. Release 1.1.1 (commit `25e13ce`) keeps 1.1's layout and adds the checks
of run signoff-3 on closure-13's build, which the rows name. Run closure-14, one `make signoff` of
`25e13ce` from an empty build folder on a new machine, built release 1.1.1 again with signoff-3's
figures, and signed off both 1.0.1 levels in full under its shift constraints.

| target | specification | 1.0.1 measured | 1.0.1 run | 1.1 measured | 1.1 run |
|---|---|---|---|---|---|
| clock, tile | 1111 ps at SS, hold at SS, TT and FF, 5% OCV, 35/8 ps uncertainty | closed: setup +54.1 ps (SS), hold +8.4 ps (FF), TNS 0, both modes; recovered: setup +10.2 ps (SS), hold +8.6 ps (FF); SIGNOFF PASS closed and recovered, and `--release` on the recovered tile | closure-11, closure-12 (the same as closure-9 and closure-10) | the 1.0.1 tile, unchanged | closure-11 |
| clock, top | as above, both modes | closed: setup +34.4 ps (SS), hold +3.3 ps (FF), +14.3 ps (TT), +23.2 ps (SS); recovered: setup +10.0 ps (SS), hold +3.3 ps (FF); TNS 0; SIGNOFF PASS closed and recovered | closure-11, closure-12 | setup +3.2 ps (SS), hold +2.4 ps (FF), +15.7 ps (TT), +26.9 ps (SS); TNS 0; SIGNOFF PASS, `--release` | eco11-6, closure-13; 1.1.1: signoff-3, closure-14 |
| `scan_en` in shift | timed at half of the 10 ns period, at every corner | with `scan_en` timed, SIGNOFF PASS closed and recovered: shift setup +936.4 and +874.4 ps (SS), hold +3.3 ps (FF) | signoff-3 (timing group), closure-14 (full sign-off) | 1.1.1: shift setup +874.2 ps (SS), hold +2.4 ps (FF); SIGNOFF PASS, `--release`; setup and hold arcs of `scan_en` in the shift views | signoff-3, closure-14 |
| flat timing, both levels | as above | closed: func setup +24.5 ps (SS), hold +3.3 ps (FF); recovered: func setup +10.0 ps (SS), hold +3.3 ps (FF); shift with `scan_en` timed: setup +936.4 and +874.4 ps (SS), hold +3.3 ps (FF) | closure-11, closure-12; shift signoff-3, `make flat-timing` | func setup +5.0 ps (SS), hold +2.4 ps (FF); 1.1.1 shift setup +874.2 ps (SS), hold +2.4 ps (FF) | eco11-6, closure-13; 1.1.1: signoff-3, closure-14, `make flat-timing-v1_1` |
| clock tree, top | port skew at most 55.5 ps, clock slew at most 60 ps | port skew 40.3 ps (SS), 34.5 ps (TT), 32.2 ps (FF) at `u_row_stats.capture_sums[175]_reg`; clock slew 50.5 ps; the tile 25.0 ps and 15.5 ps | closure-11, closure-12, `clock_6_final.txt` | port skew 39.5 ps (SS); clock slew 50.5 ps; 1.1.1 in shift, where `scan_en` makes 8,373 flops port registers: 51.4 ps (at most 500 ps) | eco11-6, `clock_6_final.txt`; signoff-3 |
| slew, capacitance, fanout | 320 ps slew at SS | no miss at any corner (`electrical` passes at both levels); the routed ECO has no edit and routes no net | closure-11, closure-12 | no miss at any corner (`electrical` passes); the new nets repaired on their own | eco11-6 |
| throughput | one key tile every 256 cycles at 8 lanes | 256 cycles, `LANES` = 8 | closure-9 sign-off figures | 256 cycles, `LANES` = 8 | eco11-6 sign-off figures |
| buffer read to P on the pins | at most 16 cycles | 12 cycles | specification, bench | 12 cycles (unchanged) | specification, bench |
| exp approximation | BF16 P, round to nearest even | max relative error 0.412% (fixed-point score), 0.420% (true score), every BF16 input | model test | unchanged | model test |
| static IR drop | 0.3% tile, 2.7% top | tile 0.084%; top 2.22% closed, 2.21% recovered (worst rail, VSS; VDD 2.13% at the register files) | closure-11, closure-12 (tile closure-9) | top 2.21% (sign-off `ir`) | eco11-6 |
| Vt mix | SLVT at most 32%, RVT at least 30% of cells, each level | closed: tile SLVT 0.2%, RVT 0.5% of 19,679; top SLVT 1.0%, RVT 1.8% of 44,046. Recovered: tile SLVT 0.1%, RVT 72.6%; top SLVT 0.8%, RVT 75.8% | closure-11, closure-12, `make vt-mix` | top SLVT 0.8%, RVT 75.9% of 44,239; tile as 1.0.1 | eco11-6, `make vt-mix-v1_1` |
| TT leakage | before and after recovery, per level and for the block | tile 0.03026 to 0.01430 mW; top with its SRAM and register-file models 2.39863 to 2.36058 mW; block (eight tiles and the top) 2.641 to 2.475 mW, Liberty state average | closure-11, closure-12, `make leakage` | top 2.36066 mW; block 2.475 mW | eco11-6, `make leakage-v1_1` |
| tile utilization | 58% at the start | 58.8% at floorplan | floorplan check in `make check` (CI of the landing) | unchanged | the same |
| channels between tiles | at most 12 um | 12.00 um; the top's floorplan and scan check passes 20 of 20 on the closed and the recovered top | signoff-3, `make floorplan-check-top`, `floorplan-check-recovered` | 12.00 um; 20 of 20 | signoff-3, closure-14, `make floorplan-check-v1_1` |
| outline | 2:1, long west edge; die-area goals 95,660 and 3,957 um2 | 218.7 x 437.4 um (95,659 um2); tile 3,956.4 um2; the top's floorplan check reads 2.000 and every port on its side and layer | closure-9; signoff-3 | unchanged (`frozen`: outline, pins and pin order kept); floorplan check as 1.0.1 | eco11-6; signoff-3 |
| routing | M1 to M7 signals, M8 and M9 power | 0 router violations; sign-off `routing`, `lvs`, `drc` and `goals` pass at both levels, closed and recovered (the top's DRC on a sample of 194 of 968 windows, the markers in the rules that stock blocks break too not judged) | closure-11, closure-12 | 0 router violations; `routing`, `lvs`, `drc` and `goals` pass; 420 nets differ from 1.0.1 (45 of them neighbours moved by the router) | eco11-6 |
| scan | full scan, shift at 100 MHz | 9 top chains and the tile chain flushed on the closed and the recovered netlists; a skipped flop fails | closure-11, closure-12, `make scan-shift` | 9 top chains flushed, 17 new flops in chains 0 and 3; the floorplan check walks all 9 chains | eco11-6, closure-13, `make scan-shift-v1_1`; signoff-3 |
| four-state reset, counter wrap | no control output unknown after reset | 616 checks and 18 checks pass; each planted fault fails | `make check` | the same on 1.1's patched copy, with ID 0x534D5802 | signoff-3, closure-14, `make reset-x-v1_1`, `counter-wrap-v1_1` |
| testbench | mutants 85% / 70%, coverage 90% | both levels pass bench, mutants and coverage | closure-11, closure-12 sign-off (closure-9: top mutants 96.7%, control 90.0%, lines 100%, branches 99.5%) | bench, mutants (96.7% / 90.0%) and coverage (lines 100%, branches 99.5%) of the patched copy pass | eco11-6 sign-off, `make function-eco` |
| hand-off views | LEF and SS/FF Liberty committed, rebuilt | `rebuilt` passes (3 of 3); `--release` passes on the recovered top (32 checks) and tile (29) | closure-11, closure-12; `--release` on closure-11 (release-1.0 for 1.0's views) | 1.1.1: `rebuilt` passes (5 of 5) on `handoff/v1_1`, with the shift views; `--release` passes (32 checks) | signoff-3, closure-14 |

## What is closed and what is open

At commit `295a5bb` (runs closure-11 and closure-12) both levels of release 1.0.1 pass sign-off
from synthesis to GDS, closed and after leakage recovery, and so do flat timing, the scan shift,
the Vt mix, TT leakage, the hand-off views and `--release`.

Release 1.1 (commit `a863894`, run eco11-6) is SIGNOFF PASS in `func` and `shift` at every
corner, against the locked limits and its own goals (228 cells added, 35 removed, 420 nets
rerouted, each accounted for in [ECO of release 1.1](runs/eco-1.1.rst)), and so are its flat
timing, scan shift, Vt mix and TT leakage. Run closure-13, one `make signoff` of `fc7590a` from an
empty build folder, built 1.0.1 and then 1.1 with every step passing and the same figures.

Release 1.1.1 (commit `25e13ce`) is the delivered design. It has 1.1's layout, times `scan_en` in
`shift` against both clocks, hands off shift-mode Liberty views with its checks, and runs the
floorplan and scan check, the four-state reset check and the counter wrap on the delivered top, all
passing (run signoff-3 on closure-13's build). Run closure-14, one `make signoff` of `25e13ce` from
an empty build folder, passed every step in 3 h 19 min and `--release` after it: `runs/signoff.csv`
unchanged, the hand-off views and layout pictures byte for byte the committed ones, and both 1.0.1
levels SIGNOFF PASS, closed and recovered, under 1.1.1's shift constraints.

Since release 1.1.1 the top bench, on 1.0.1's RTL and in release 1.1's patched copy, also checks
that a statistics readout leaves no gap between its words (Interface, "Statistics port"); the RTL
and the layout are unchanged. `make check` runs it with the rest of the bench, and a copy of the
RTL whose readout leaves gaps fails it at both levels.

Open, each in `tb/pending` with its reason, are the ECO's router working over the whole
die in its first passes (`eco_route_touched`), the benches' test gaps (two of them in 1.1's
bench), the tiles' clock-pin wire (`tile_clock_wire`, covered by flat timing) and one ECO summary
reading (`eco_summary_line`). The layout holds no spare cells, 1.1 is a base-layer change, the SRAM
and register-file views are typical only, and no ATPG patterns are delivered. 5,873 of the top's
9,484 hold buffers sit between scan neighbours, left for the next release. [Releases](runs/releases.rst)
gives the full lists.

## Releases

Releases are named by commit. The tags `v1.0`, `v1.0.1`, `v1.1` and `v1.1.1` are only a
convenience and may be missing from a checkout.

| release | commit | built by | record | state |
|---|---|---|---|---|
| 1.0 | `17482fa` | closure-9, a clean `make signoff` of `fb7d9bf` | [Release 1.0](runs/release-1.0.rst) | replaced, since its `make signoff` on a slower machine built another top, which failed sign-off |
| 1.0.1 | `295a5bb` | closure-11 and closure-12, clean `make signoff` runs, the second on a loaded machine (design first built by closure-10) | [Release 1.0.1](runs/release-1.0.1.rst) | released, both runs passed every step with the same figures |
| 1.1 | `a863894` | eco11-6, the ECO's stages of `make signoff-eco` on closure-11's build of 1.0.1 (24 December 2026: ECO stages 06:19 to 06:48, hand-off views, sign-off and own checks 06:51 to 07:10), and again closure-13, a clean `make signoff` of `fc7590a` | [Release 1.1](runs/release-1.1.rst), [ECO of release 1.1](runs/eco-1.1.rst) | released: DUPLICATE at 0x1C, ID 0x534D5802; SIGNOFF PASS and `--release`; replaced by 1.1.1 for hand-off |
| 1.1.1 | `25e13ce` | signoff-3, the changed steps on closure-13's build, and closure-14, a clean `make signoff` of `25e13ce` (25 December 2026) | [Release 1.1.1](runs/release-1.1.1.rst) | released: 1.1's layout; `scan_en` timed in shift, shift-mode Liberty views; SIGNOFF PASS and `--release` |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. Sign-off is the
machine's `signoff` command, which is required, and only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs the model test, the four-state reset simulation and the counter-wrap run on 1.0.1's RTL
and on release 1.1's patched copy, each again with a planted fault, which must fail, and the fault
cases themselves on a copy where the fault cannot be planted or the bench does not build, which
must fail too. The top bench's workload run on a copy of the RTL whose statistics readout leaves
gaps between its words must fail on the bench's readout-gap check, on 1.0.1's RTL and bench and on
release 1.1's patched copy, and that fault case must fail on a copy where it cannot be planted. The GDS summary script on a file that is no layout and the
hold-buffer merge on a bad line must fail. The comparison of two builds must pass small cases
that differ only in times, GDS dates or netlist source attributes, and fail on another hold
slack, an output cut short and a moved GDS box. It then runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels and on release 1.1's
patched copy (`make function-eco`), the ECO's patch finder on a small case and on a netlist it
cannot read, which must fail (`make cone-diff-fault`), the tile's flow through
global placement with its gates, `signoff run --early` on both levels, and the floorplan and scan
check on the tile's and on the top's global placement, the top's on the tile's early views (each
also on a bad settings file, which must fail).

    make signoff

This rebuilds both levels from synthesis to GDS in one run from an empty build folder, signs them
off closed and after leakage recovery, builds the hand-off views and runs the project's own checks
(floorplan and scan check, flat timing, scan shift, Vt mix, TT leakage) on both. It then builds
release 1.1 by its ECO on the recovered top and runs the same sign-off, hand-off and checks on it,
with the four-state reset check and the counter wrap on its patched copy (`make signoff-eco`, see
`eco/README.md`). Every step runs, and the target fails at the end if any failed. On this machine
run closure-13 of `fc7590a` took 3 h 36 min from an empty build folder (1.0.1 in 2 h 40 min, 1.1
in 56 min, with other runs beside it for about an hour). [Building and signing off](runs/build.rst)
gives the steps, their run times and the other targets.
