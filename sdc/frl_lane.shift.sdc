source /opt/signoff/sdc.tcl

# CLOCKS
# The top drives scan_clk into both clock pins, and its arrival at each pin is given as source latency, so hold between
# the two trees is closed inside the partition. The arrivals are the means over the four copies in the top's tree
# at SS (lane pins 346 to 550 ps, core pins 441 to 451 ps, placement parasitics after the tree, run second_pass).
set lane_pin_arrival 450
set core_pin_arrival 445
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_lane -period 10000 [get_ports lane_clk]
set_clock_latency -source $core_pin_arrival [get_clocks scan_clk]
set_clock_latency -source $lane_pin_arrival [get_clocks scan_clk_lane]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_lane}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk scan_clk_lane}]

# STATIC INPUTS
# test_mode selects scan_clk at the top and holds the RAM enables off; scan_en is 1 while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock scan_clk 0 [get_ports lane_id]
# lane_id is tied at the top, to a different value in each copy, so no value is forced; like an asynchronous pin it is only bounded.
set_max_delay 880 -ignore_clock_latency -from [get_ports lane_id]
# A tie has no hold relation to any clock.
set_false_path -hold -from [get_ports lane_id]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The skew RAM has only a typical view, so its own delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN PORTS
# Chains 0 to 2 run in the core tree and 3 to 11 in the lane tree, so each chain's ports count from its own tree.
foreach {clock first last} {scan_clk 0 2 scan_clk_lane 3 11} {
  set chain_side [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$chain_side -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_side -min 500 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_side -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# CROSSINGS BETWEEN THE TREES
# While the chains shift, scan_en selects SI at every scan flop, no chain leaves its tree, and the synchronizer first
# stages are on no chain, so nothing captured from the other tree is observed. Setup stays bounded by the period.
set_false_path -hold -from [get_clocks scan_clk_lane] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_lane]

# FUNCTIONAL PORTS
# They keep their functional budgets: the FRL window follows the scan clock at our lane pin, and the core side counts from
# the mean arrival of the core tree, which scan_clk alone reaches.
set_input_delay -clock scan_clk_lane -max 2400 [get_ports frl_data*]
set_input_delay -clock scan_clk_lane -min 200 [get_ports frl_data*]
set core_period 888.8
set core_side [at_mean_arrival scan_clk]
set core_inputs [get_ports {core_rst_n rd_req st_clear}]
set core_outputs [get_ports -filter "direction == output" {rd_* lane_up st_*}]
set_input_delay {*}$core_side -max [expr {0.30 * $core_period}] $core_inputs
set_input_delay {*}$core_side -min 25 $core_inputs
set_output_delay {*}$core_side -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# ASYNCHRONOUS RESET
set_input_delay -clock scan_clk_lane 0 [get_ports lane_rst_n]
# lane_rst_n is raw from the pin; its synchronizers in both trees resolve it, so only its delay is bounded.
set_max_delay 880 -ignore_clock_latency -from [get_ports lane_rst_n]
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports lane_rst_n]
