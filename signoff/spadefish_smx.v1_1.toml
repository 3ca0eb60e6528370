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
except = [
  # the 17 new flops of DUPLICATE and of the duplicate beat's address, each on a leaf of its own
  # clock gate's tree (the error and write gates); the clock tree gains them as sinks
  "u_reg_file.duplicate*",
  "u_score_input.dup_addr*",
  # the gates of 1.0.1's read-data cones of bits 0 to 8 that the patch leaves dead, 29 from
  # synthesis and 6 repair buffers, swept by eco/patch_database.tcl (its record lists them)
  "_22095_", "_22096_", "_22100_", "_22101_", "_22105_", "_22106_", "_22108_", "_22111_",
  "_22112_", "_22117_", "_22118_", "_22123_", "_22124_", "_22127_", "_22131_", "_22132_",
  "_22133_", "_22135_", "_22136_", "_22137_", "_22139_", "_22140_", "_22141_", "_22143_",
  "_22144_", "_22147_", "_22148_", "_22150_", "_22151_",
  "place8107", "place8108", "place10719", "place10997", "place10998", "place10999",
]
reason = "release 1.1 is a base-layer ECO on release 1.0.1's recovered top: the new registers and the copied cones of the changed read-data bits are new cells placed around the locked old ones, the old gates that the change leaves dead are removed, and every other cell, pin and the outline stay"

# The hand-off views committed in handoff/v1_1 (make handoff-v1_1-commit) against the ones that
# make handoff-v1_1 has just built from this layout
[[rebuilt]]
committed = "handoff/v1_1/spadefish_smx.lef"
built = "build/handoff_v1_1/spadefish_smx.lef"

[[rebuilt]]
committed = "handoff/v1_1/spadefish_smx_*.lib"
built = "build/handoff_v1_1/spadefish_smx_*.lib"

# Release 1.1's own targets: the cells that the ECO adds and removes and the nets that differ from
# 1.0.1's layout, as its record accounts for them (runs/eco-1.1.rst, run eco11-6): 162 copied
# gates, 17 new flops, 15 tap buffers and 34 repair buffers; the 35 swept gates; 228 new nets, the
# 35 nets of the swept gates, 112 touched nets that lost their wires and 45 neighbours that the
# router moved
[[goal]]
figure = "cells_added"
min = 228
max = 228

[[goal]]
figure = "cells_removed"
min = 35
max = 35

[[goal]]
figure = "nets_rerouted"
min = 420
max = 420
