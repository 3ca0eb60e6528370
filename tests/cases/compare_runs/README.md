Inputs of `make compare-runs-fault` (written by hand for it): `a` is a small sign-off report,
`slower` the same report with other run times (it must compare equal to `a`), and `other_hold`
the same with another hold slack (it must differ). `log_a.txt` is a short make signoff output,
`log_slower.txt` the same with another check time (equal), `log_other_hold.txt` with another
flat hold slack and `log_cut.txt` without make signoff's last line (both must fail).
`make_norm_cases.py` writes three small builds into `build/compare_runs_cases` when the target
runs (nothing of them is committed): a netlist and a GDS file, the same with other source
attributes and other GDS dates (equal), and a GDS with one box moved (must fail).
