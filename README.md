# Spadefish-SMX

Spadefish-SMX is the online-softmax exponential unit of a GPU shader core. It takes 64 BF16
attention scores a cycle from the tensor unit, keeps the running maximum of each row, and returns
P = 2^(x - M) in BF16 with the row's shift, so that the tensor unit can rescale its accumulator.
Each row's maximum and FP32 sum leave on a statistics port at the end of a query block. The block
holds sixteen score-buffer SRAMs, two statistics register files and eight hardened tiles of eight
exp lanes (`smx_tile`), and it is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

![placed top](doc/images/spadefish_smx_place.png)

## Targets and results

Figures come from commit `38b7dc9` of this repository and from the runs named in the last
column (records in `runs/`). The tile is signed off at 900 MHz; the top is placed but not yet
routed, so its timing figures are placement estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1111 ps at SS, hold at SS and FF, 5% OCV, 35/8 ps uncertainty | setup +54.1 ps (SS), hold +8.4 ps (FF), TNS 0; `signoff` SIGNOFF PASS | tile-route-2 |
| clock, top | as above, every mode | placed WNS -110.6 ps at SS (func), all on `scan_en`'s fan-out; -18.5 ps on the other paths | top-place-3 |
| throughput | one key tile every 256 cycles at 8 lanes | 256 cycles, `LANES` = 8 | bench workload run |
| buffer read to P on the pins | at most 16 cycles | 12 cycles | specification, bench |
| exp approximation | BF16 P, round to nearest even | max relative error 0.412% (fixed-point score), 0.420% (true score), every BF16 input | model test |
| static IR drop | 0.3% tile, 2.7% top | tile 0.084% (VDD), 0.078% (VSS); top not run | tile-route-2 |
| Vt mix | SLVT at most 32%, RVT at least 30% of cells, each level | tile SLVT 0.2%, RVT 0.5%; top SLVT 0.9%, RVT 0.4% (before recovery) | `scripts/vt_mix.tcl` |
| tile utilization | 58% at the start | 58.8% at floorplan, 68.4% routed | floorplan check, tile-route-2 |
| channels between tiles | at most 12 um | 12.00 um | floorplan check, top-place-3 |
| outline | 2:1, long west edge | 218.7 x 437.4 um | top-place-3 |
| cells | tile about 26,000, top about 14,000 of its own | tile 18,118, top 26,940 after synthesis | first synthesis |
| TT leakage | before and after recovery | tile 0.024 mW before recovery; top not run | tile-route-2 |
| testbench | mutants 85% / 70%, coverage 90% | tile 96.7% / 95%, 100% lines and branches; top 96.7% / 90%, 100% lines, 99.5% branches | signoff function runs |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the RTL of both
levels at full size; the testbenches (twelve top runs, four tile runs, all passing, with mutants
and coverage above their bars); the tile from synthesis to GDS and its views, with `signoff`
giving SIGNOFF PASS for `smx_tile`; the top through synthesis, floorplan, power grid, scan and
placement on the designed floorplan.

Open, each listed in `tb/pending` with its figure: the top's clock tree, routing, GDS and its
sign-off run; the `scan_en` distribution at the top, which misses the placed timing target by
about 56 ps; the leakage recovery ECO, so neither level is inside the Vt mix yet; flat timing
across both levels; the scan shift simulation; the bump model and the top's IR drop. The design
is therefore not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface, design review, integration notes |
| `model/` | bit-exact reference model and its test |
| `rtl/` | SystemVerilog, one module per file; `smx_pkg.sv` holds `LANES` |
| `tb/` | top and tile testbenches, the project's SRAM models, `tb/pending` |
| `tests/` | vector generator and vectors (`tests/cases/`), the four-state reset check |
| `flow/` | synthesis, constraints by mode, floorplan, pins, power grid, scan, placement, clock tree and routing scripts per level |
| `signoff/` | sign-off configuration per level, locked limits, `signoff/pending` |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, Vt mix |
| `tests/reset_x/` | four-state reset simulation in Icarus (`tests/reset_x/run.sh`, and `--fault` to see it fail) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. Sign-off is the
machine's `signoff` command: only its SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs the model test, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the tile's flow through global placement with its gates, `signoff run --early` on both levels, and
the floorplan and scan check (plus the same check on a bad settings file, which must fail).

Other targets: `make tile` takes the tile from synthesis to GDS and its views for the top
(`tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-finish`,
`tile-views`, each restartable from the stage before), and `make top-place` takes the top through
synthesis, floorplan and placement. The tile's sign-off is `signoff run signoff/smx_tile.toml`.
A `make signoff` that rebuilds both levels to GDS and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) of the top are not written yet, because the top is not routed.
