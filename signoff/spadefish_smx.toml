# spadefish_smx: implementation side of its sign-off, for the closed top (before leakage recovery)
include = ["signoff/spadefish_smx.limits.toml", "signoff/spadefish_smx.bumps.toml", "signoff/spadefish_smx.common.toml"]

design = "designs/spadefish_smx.json"

[files]
synth = "build/spadefish_smx/results/asap7/spadefish_smx/base/1_2_yosys.v"
odb = "build/spadefish_smx/results/asap7/spadefish_smx/base/6_final.odb"
gds = "build/spadefish_smx/results/asap7/spadefish_smx/base/6_final.gds"

# Hardened tile, from its own flow
[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views/smx_tile.lef"
gds = "build/smx_tile/results/asap7/smx_tile/base/6_final.gds"
lib = { slow = "build/smx_tile/views/smx_tile_slow.lib", typical = "build/smx_tile/views/smx_tile_typical.lib", fast = "build/smx_tile/views/smx_tile_fast.lib" }

