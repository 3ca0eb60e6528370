# Spadefish-SMX tile: limits from the specification.
# The tile's port budgets are the project's own, split from the top's.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 26,000 cells
cells = 52000

# Static IR drop: 3% per rail, shared as 0.3% here and 2.7% at the top
[limits]
ir_drop_pct = 0.3

# M1 to M5, power included; M6 and M7 above the tile belong to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 45.792 x 86.4 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3957
