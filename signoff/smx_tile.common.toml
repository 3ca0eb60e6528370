# smx_tile: the implementation side of its sign-off that the closed and the recovered tile share
design = "designs/smx_tile.json"
patience = 2

[[mode]]
name = "func"
sdc = ["flow/smx_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/smx_tile/shift.sdc"]

# Port budgets, the tile's share of the top's register-to-register paths
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Chunk input, which comes from the score buffer's read through the set multiplexer
[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan flops are swapped in and chained in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# Power on the random-score run, whose chunks keep every lane busy. The drop is
# taken from the M5 straps, which are the tile's supply pins.
[power]
workload = "test=random,seed=1"

# P is never negative, so the sign bit of every lane's BF16 word is a constant 0
[[allow]]
what = "constant_output"
names = ["p_data_out[15]", "p_data_out[31]", "p_data_out[47]", "p_data_out[63]", "p_data_out[79]", "p_data_out[95]", "p_data_out[111]", "p_data_out[127]"]
reason = "P lies in [0, 1], so bit 15 of each lane is the sign bit and always 0"
