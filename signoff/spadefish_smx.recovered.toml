# spadefish_smx after leakage recovery: the closed top with Vt swaps alone, on the recovered tile's
# views, finished in the flow variant "recovered" (make top-recover). It keeps the top's name, so
# that its locked limits apply.
name = "spadefish_smx"
include = ["signoff/spadefish_smx.limits.toml", "signoff/spadefish_smx.bumps.toml", "signoff/spadefish_smx.common.toml"]

design = "designs/spadefish_smx.json"

[files]
synth = "build/spadefish_smx/results/asap7/spadefish_smx/base/1_2_yosys.v"
odb = "build/spadefish_smx/results/asap7/spadefish_smx/recovered/6_final.odb"
gds = "build/spadefish_smx/results/asap7/spadefish_smx/recovered/6_final.gds"

# The recovered tile, from its own flow
[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views_recovered/smx_tile.lef"
gds = "build/smx_tile/results/asap7/smx_tile/recovered/6_final.gds"
lib = { slow = "build/smx_tile/views_recovered/smx_tile_slow.lib", typical = "build/smx_tile/views_recovered/smx_tile_typical.lib", fast = "build/smx_tile/views_recovered/smx_tile_fast.lib" }

# Against the closed top: a swap of Vt flavour keeps every cell in its place with its pins
[frozen]
start = "build/spadefish_smx/results/asap7/spadefish_smx/base/6_final.odb"
keep = ["logic", "placement", "pins", "outline"]
reason = "leakage recovery swaps Vt flavours on the closed, routed top and changes nothing else"

# The hand-off views committed in handoff/ (make handoff-commit) against the ones that make handoff
# has just built from this layout
[[rebuilt]]
committed = "handoff/spadefish_smx.lef"
built = "build/handoff/spadefish_smx.lef"

[[rebuilt]]
committed = "handoff/spadefish_smx_*.lib"
built = "build/handoff/spadefish_smx_*.lib"
