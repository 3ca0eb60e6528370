# smx_tile after leakage recovery: the closed tile with Vt swaps alone, finished in the flow
# variant "recovered" (make tile-recover). It keeps the tile's name, so that its locked limits apply.
name = "smx_tile"
include = ["signoff/smx_tile.limits.toml", "signoff/smx_tile.common.toml"]

[files]
synth = "build/smx_tile/results/asap7/smx_tile/base/1_2_yosys.v"
odb = "build/smx_tile/results/asap7/smx_tile/recovered/6_final.odb"
gds = "build/smx_tile/results/asap7/smx_tile/recovered/6_final.gds"

# Against the closed tile: a swap of Vt flavour keeps every cell in its place with its pins
[frozen]
start = "build/smx_tile/results/asap7/smx_tile/base/6_final.odb"
keep = ["logic", "placement", "pins", "outline"]
reason = "leakage recovery swaps Vt flavours on the closed, routed tile and changes nothing else"
