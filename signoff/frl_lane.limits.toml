kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "lane_clk"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.010, 0.150]

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline at the specified 50% utilization on a 2:1 partition, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 8300
