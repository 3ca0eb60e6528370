# spadefish_smx: implementation side of its sign-off
include = ["signoff/spadefish_smx.limits.toml", "signoff/spadefish_smx.bumps.toml"]
design = "designs/spadefish_smx.json"
patience = 4

[files]
synth = "build/spadefish_smx/results/asap7/spadefish_smx/base/1_2_yosys.v"
odb = "build/spadefish_smx/results/asap7/spadefish_smx/base/6_final.odb"
gds = "build/spadefish_smx/results/asap7/spadefish_smx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/spadefish_smx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/spadefish_smx/shift.sdc"]

# Hardened tile, from its own flow
[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views/smx_tile.lef"
gds = "build/smx_tile/results/asap7/smx_tile/base/6_final.gds"
lib = { slow = "build/smx_tile/views/smx_tile_slow.lib", typical = "build/smx_tile/views/smx_tile_typical.lib", fast = "build/smx_tile/views/smx_tile_fast.lib" }

# The kit's models of these two are wrong, so the project's own stand in
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers on each clock that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "request and done levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "the access fields are held in reg_clk from before the request is sent until done is seen, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata"]
reason = "read data is held in clk from the access until the request falls, and reg_clk takes it only after the synchronized done"

# Scan flops are swapped in and chained in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"
