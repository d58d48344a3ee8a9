# Zunyite-SFA subframe aligner, 1.5 GHz speed grade: the specification's limits, in the outline of release 1.0.
kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW per macro at 1.41 GHz, scaled to 1.5 GHz
[power.macro_mw]
fakeram_256x128 = 2.66

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# port budgets by interface
[[timing.port]]
name = "pix_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "gyro_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "pix_out_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = ["vid_in_*", "vid_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 3.5

# outline fixed at RTL freeze: 378.162 x 252.720 um, 3:2 with the long side east-west
[[goal]]
figure = "die_area_um2"
min = 95560.0
max = 95570.0
