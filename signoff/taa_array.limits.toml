# Ageratum-TAA array: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # the top's own cells, twice the planned 15,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ports without a stated budget, and every port in scan shift: half the period
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tile_chunks_per_cycle"
min = 0.45

# The block's outline at RTL freeze: 392.6 x 564.8 um, sixteen abutted tiles
# in four chains with their channels and the west, east, north and south strips
[[goal]]
figure = "die_area_um2"
max = 221800
