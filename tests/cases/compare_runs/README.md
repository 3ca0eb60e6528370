Inputs of `make compare-runs-fault` (written by hand for it): `a` is a small sign-off report,
`slower` the same report with other run times (it must compare equal to `a`), and `other_hold`
the same with another hold slack (it must differ).
