kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xpol_in_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_symbol"
max = 6

[[goal]]
figure = "bench_xpol_to_error_cycles"
max = 19

# outline refrozen with the constants at module ports folded: 138.240 x 69.120 um, 2:1, 62% of the core at
# the floorplan's cell area (release 1.0 was 149.040 x 74.520 um)
[[goal]]
figure = "die_area_um2"
min = 9555.0
max = 9556.0
