# Rosebud-RS, the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.8, fakeregfile_32x46 = 1.2 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.587]

[[timing.port]]
name = ["ldwb_*"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput without replays, from the workload run
[[goal]]
figure = "bench_dispatched_per_cycle"
min = 4.0

[[goal]]
figure = "bench_issued_per_cycle"
min = 4.0

# outline at RTL freeze: 270.0 x 180.0 um for 44% utilization
[[goal]]
figure = "die_area_um2"
max = 48600
