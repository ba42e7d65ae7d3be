kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.88

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lane_clk_*"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "sdi_clk"
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "frl_data_*"
modes = ["func"]
input_ns = [0.2, 2.4]
against = "pin"

[[timing.port]]
name = "sdi_data_*"
modes = ["func"]
output_ns = [-0.15, 1.5]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_32x46 = 1.0

[[goal]]
figure = "bench_line_cycles"
max = 4167

# Outline that four 2:1 partitions at 50% utilization, the eighteen macros and channels of at most 10 um give,
# fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 108000
