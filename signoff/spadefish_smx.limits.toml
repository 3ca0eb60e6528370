# Spadefish-SMX top level: limits from the specification.
# Port budgets count from the mean clock arrival at the port registers.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice its estimate of 14,000 cells
cells = 28000

# Static IR drop: 3% per rail, shared as 2.7% here and 0.3% in the tile
[limits]
ir_drop_pct = 2.7

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 5.0
fakeregfile_128x64 = 2.0

# Crossings between clk and reg_clk, and asynchronous inputs
[timing]
max_delay_ns = 1.111

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Register port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# P port and its ready
[[timing.port]]
name = "p_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Statistics port
[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Score port, its ready included
[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one 128x128 key tile every 256 cycles at 8 lanes per tile,
# which is lanes x 8 scores per cycle at 6 or 7 lanes. A key tile takes whole
# cycles, 342 at 6 lanes (2,052) and 293 at 7 (2,051); at 8 lanes only 256
# cycles (2,048) passes, since 257 gives 2,056.
[[goal]]
figure = "tile_cycles_x_lanes"
value = "bench_tile_cycles * bench_lanes"
max = 2054

[[goal]]
figure = "bench_lanes"
min = 6
max = 8

# Outline at RTL freeze: 218.7 x 437.4 um, the 2:1 rectangle that the SRAM
# block, the tile array with 12 um channels and the west port strip give
[[goal]]
figure = "die_area_um2"
max = 95660
