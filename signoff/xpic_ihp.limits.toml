kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.050, 0.180]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.180]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "xpol_in_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 30

[[goal]]
figure = "bench_cycles_per_symbol"
max = 6

[[goal]]
figure = "bench_xpol_to_error_cycles"
max = 19

# outline frozen at TAPS = 6: 1262.520 x 631.260 um, 2:1, 62% of the core at the floorplan's cell area
[[goal]]
figure = "die_area_um2"
min = 796978.0
max = 796979.0
