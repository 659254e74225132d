# Rosebud-RS, 1,000 MHz speed grade: the specification's limits
# The core clock is a quarter of the DDR5-8000 DRAM clock. The port budgets keep the share
# of the period that the 937.5 MHz grade gives them, because the neighbouring units move to
# the same clock. The outline is the shrunk revision's 48% outline.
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
period_ns = 1.000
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

# functional port budgets, as shares of the period of the clock that each delay refers to
# (the scan chain timed on reg_clk takes 40% of 4.0 ns)
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["ldwb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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

# the shrunk revision's outline: 248.4 x 180.0 um
[[goal]]
figure = "die_area_um2"
max = 44712
