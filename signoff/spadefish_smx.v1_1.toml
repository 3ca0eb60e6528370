# spadefish_smx release 1.1: the functional ECO (DUPLICATE at 0x1C, ID revision 2) on release
# 1.0.1's recovered, routed top (make eco). It keeps the top's name, so that its locked limits
# apply unchanged. Its design file, RTL, bench and model are the patched copies in build/eco
# (make eco-sources).
name = "spadefish_smx"
include = ["signoff/spadefish_smx.limits.toml", "signoff/spadefish_smx.bumps.toml", "signoff/spadefish_smx.common.toml"]
design = "build/eco/designs/spadefish_smx.json"

[files]
synth = "build/spadefish_smx_v1_1/results/asap7/spadefish_smx/base/1_2_yosys.v"
odb = "build/spadefish_smx/results/asap7/spadefish_smx/v1_1/6_final.odb"
gds = "build/spadefish_smx/results/asap7/spadefish_smx/v1_1/6_final.gds"

# The recovered tile, from its own flow; the tile does not change in 1.1
[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views_recovered/smx_tile.lef"
gds = "build/smx_tile/results/asap7/smx_tile/recovered/6_final.gds"
lib = { slow = "build/smx_tile/views_recovered/smx_tile_slow.lib", typical = "build/smx_tile/views_recovered/smx_tile_typical.lib", fast = "build/smx_tile/views_recovered/smx_tile_fast.lib" }

# Against 1.0.1's recovered top, which the ECO starts from
[frozen]
start = "build/spadefish_smx/results/asap7/spadefish_smx/recovered/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a base-layer ECO on release 1.0.1's recovered top: new and changed logic is added as new cells placed around the locked old ones, the old logic that the change leaves dead is removed, and every other cell, pin and the outline stay"

# The hand-off views committed in handoff/v1_1 (make handoff-v1_1-commit) against the ones that
# make handoff-v1_1 has just built from this layout
[[rebuilt]]
committed = "handoff/v1_1/spadefish_smx.lef"
built = "build/handoff_v1_1/spadefish_smx.lef"

[[rebuilt]]
committed = "handoff/v1_1/spadefish_smx_*.lib"
built = "build/handoff_v1_1/spadefish_smx_*.lib"
