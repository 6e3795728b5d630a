# Ageratum-TAA tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 58000                  # twice the planned 29,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
uncertainty_ns = [0.008, 0.030]

# The tile's outline at RTL freeze: 82.57 x 132.30 um, 54% utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 10925
