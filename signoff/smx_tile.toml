# smx_tile: implementation side of its sign-off, for the closed tile (before leakage recovery)
include = ["signoff/smx_tile.limits.toml", "signoff/smx_tile.common.toml"]

[files]
synth = "build/smx_tile/results/asap7/smx_tile/base/1_2_yosys.v"
odb = "build/smx_tile/results/asap7/smx_tile/base/6_final.odb"
gds = "build/smx_tile/results/asap7/smx_tile/base/6_final.gds"
