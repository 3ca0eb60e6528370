# Release 1.1 ECO

Release 1.1 adds the DUPLICATE register (0x1C) and sets the ID revision to 2. It is built as a
functional ECO on release 1.0.1's recovered, routed top, so the RTL, benches, model and flow of
1.0.1 stay as they are and `make signoff` still builds 1.0.1 first.

| file | what it is |
|---|---|
| `rtl.patch`, `tb.patch`, `model.patch`, `designs.patch` | the changes to the RTL, the top's bench, the model and the design file, which `make eco-sources` applies to copies in `build/eco` |
| `eco.mk` | the stages of 1.1, included by the Makefile |
| `cone_diff.py` | compares 1.0.1's netlist with the patched RTL's (same synthesis settings) and lists the new registers, the endpoints whose function changed and the gates behind them |
| `patch_database.tcl` | copies those gates and registers into 1.0.1's recovered top, places them with every old cell locked, joins the new flops to their clock leaves and scan chains, sweeps the dead gates and routes only the touched nets (`flow/spadefish_smx/route_touched.tcl`) |
| `eco_timing.tcl` | meets setup on the routed ECO by faster flavours of the ECO's own cells |
| `chain_record.py` | writes 1.1's scan chain record from 1.0.1's and the ECO's record |
| `net_changes.py` | lists the nets that differ from 1.0.1's layout, as touched, routed again for a pin without access point, or moved by the router |
| `report_excerpts.sh` | writes the short excerpts of a 1.1 run into `runs/reports/v1_1_*.txt` |

The stages run in this order, each from the database that the one before saved:

    make eco-sources eco-synth eco-diff eco-route eco-timing eco-finish
    make handoff-v1_1 signoff-v1_1 floorplan-check-v1_1 flat-timing-v1_1 scan-shift-v1_1 vt-mix-v1_1 leakage-v1_1
    make reset-x-v1_1 reset-x-fault-v1_1 counter-wrap-v1_1 counter-wrap-fault-v1_1

`make signoff-eco` runs them all, and `make signoff` runs it after 1.0.1. `make release-v1_1`
runs `signoff --release` on 1.1, and `make handoff-v1_1-commit` copies its LEF and its functional and shift Liberty into
`handoff/v1_1`. The sign-off
configuration is `signoff/spadefish_smx.v1_1.toml`, and the record of the ECO's runs is in `runs/`.
