# Macerata-CUP chroma upsampler: the specification's limits for the small-outline derivative cup_top_s

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# clocks in functional mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_video"
modes = ["func"]
period_ns = 9.8765
uncertainty_ns = [0.05, 0.2963]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 7.5187
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift: every clock port at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode, by interface
[[timing.port]]
name = ["cur_*", "vec_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "prv_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "fsw_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift: every port, against the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# neighbours' drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# sustained workload of the bench: one chroma pair per clock, two lines per field-line period
[[goal]]
figure = "bench_pairs_per_kclk"
min = 1000

[[goal]]
figure = "bench_line_clocks"
max = 1500

# last input of a site to its output
[[goal]]
figure = "bench_latency_clocks"
max = 20

# outline of the derivative: at most three quarters of the die of cup_top (5,069,600 um2),
# 1.3 times taller than wide, fixed when its floorplan is frozen
[[goal]]
figure = "die_area_um2"
max = 3802000
