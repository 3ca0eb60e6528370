# spadefish_smx: the implementation side of its sign-off that the closed and the recovered top and
# release 1.1 share (each names its own design file)
patience = 4

[[mode]]
name = "func"
sdc = ["flow/spadefish_smx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/spadefish_smx/shift.sdc"]

# The kit's models of these two are wrong, so the project's own stand in
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Crossings between clk and reg_clk
# The final netlist names each register by its instance, since a scan flop's QN output net is
# not the register's RTL name.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers on each clock that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.done_reg"]
reason = "request and done levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we_reg", "u_reg_port.hold_addr[*]_reg", "u_reg_port.hold_wdata[*]_reg"]
reason = "the access fields are held in reg_clk from before the request is sent until done is seen, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata[*]_reg"]
reason = "read data is held in clk from the access until the request falls, and reg_clk takes it only after the synchronized done"

# Scan flops are swapped in and chained in the layout
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement; each tile's scan_in, tied low in the RTL, is joined to the end of a top chain, and the tile ignores it while scan_en is low"

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["stat_data[41]", "stat_data[42]", "stat_data[43]", "stat_data[44]", "stat_data[45]", "stat_data[46]", "stat_data[47]", "stat_data[48]", "stat_data[49]", "stat_data[50]", "stat_data[51]", "stat_data[52]", "stat_data[53]", "stat_data[54]", "stat_data[55]", "stat_data[56]", "stat_data[57]", "stat_data[58]", "stat_data[59]", "stat_data[60]", "stat_data[61]", "stat_data[62]", "stat_data[63]"]
reason = "the statistics word is {23'b0, max[8:0], sum[31:0]}, so its top 23 bits are always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 2: CONTROL uses bit 0, ERROR bits 0 to 2 are cleared by writing 1, and a write of any value clears a counter"
