# Committed hand-off views

Generated files: do not edit. `make handoff` writes them into `build/handoff/` from the recovered
top's routed database (`flow/common/routed_views.tcl`: one corner a session, from the functional
constraints without port drivers), and `make handoff-commit` copies them here:

- `spadefish_smx.lef`: abstract of the top (write_abstract_lef);
- `spadefish_smx_slow.lib`, `spadefish_smx_fast.lib`: timing models at SS and FF
  (write_timing_model).

The recovered top's sign-off (`signoff/spadefish_smx.recovered.toml`, `[[rebuilt]]`) compares
them with the ones just built. The run that wrote the committed copies is named in
`runs/release-1.0.rst`. The GDS, netlist, SPEF and SDC are built by `make handoff` and are not
committed; `runs/release-1.0.rst` records the GDS by top cell, bounding box and layers.

`v1_1/` holds the same three views of release 1.1 (the ECO on the recovered top, flow variant
`v1_1`), written by `make handoff-v1_1` into `build/handoff_v1_1/` and copied here by
`make handoff-v1_1-commit`; release 1.1's sign-off (`signoff/spadefish_smx.v1_1.toml`) compares
them with the ones just built. The LEF is the same as 1.0.1's, and the Liberty views differ from
1.0.1's in the cell area and in their arc values. From release 1.1.1 on, `v1_1/` also holds the
shift-mode views `spadefish_smx_shift_slow.lib` and `spadefish_smx_shift_fast.lib`, written in the
same way from `flow/spadefish_smx/shift.sdc`, which carry the setup and hold checks of `scan_en`.
