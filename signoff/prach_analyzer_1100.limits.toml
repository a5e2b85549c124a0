# Limits of the PRACH and SRS correlation analyzer in its 1.1 GHz speed grade, from its specification:
# the same block, outline, ports and budgets as the 1.0 GHz grade, with clk_core at 909 ps.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8

# Clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# West stream from the front end
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# East records to the results processor
[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB4 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_interval_cycles"
max = 2200

[[goal]]
figure = "bench_lane_cycles"
max = 6400

[[goal]]
figure = "bench_latency_max_cycles"
max = 6600

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline frozen with the RTL (specification, RTL freeze): 52% utilization of the frozen
# netlist's cell and SRAM area, in a 2.5:1 die whose core height is a whole number of
# 8-row groups, is a die of 334.80 x 133.92 um.
[[goal]]
figure = "die_area_um2"
max = 44837
