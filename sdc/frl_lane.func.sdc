source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name lane_clk -period 6000 [get_ports lane_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_clk}]

# STATIC INPUTS
# test_mode and scan_en are 0 in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that hold repair also sees the chains' shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set crossing_max 880
set_input_delay -clock lane_clk 0 [get_ports lane_id]
# lane_id is tied at the top, to a different value in each copy, so no value is forced; like an asynchronous pin it is only bounded.
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports lane_id]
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

# FRL INPUT
# The window counts from the lane clock at the top's pin, and the top's part of the lane tree brings the clock to our
# lane_clk pin up to 230 ps later. That part of the hold margin is taken here, where the lane half has room for the
# delay cells; the top's channels have none.
set lane_pin_arrival 230
set_input_delay -clock lane_clk -max 2400 [get_ports frl_data*]
set_input_delay -clock lane_clk -min [expr {200 - $lane_pin_arrival}] [get_ports frl_data*]

# CORE-SIDE PORTS
# Our core registers and the top's see core_clk at one mean arrival: a top register and the channel take 30% of the period
# before our inputs (25 ps at least), and our registered outputs must reach the pin within 40% so that the top's logic column keeps 60%.
set core_period 888.8
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n rd_req st_clear}]
set core_outputs [get_ports -filter "direction == output" {rd_* lane_up st_*}]
set_input_delay {*}$core_side -max [expr {0.30 * $core_period}] $core_inputs
set_input_delay {*}$core_side -min 25 $core_inputs
set_output_delay {*}$core_side -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# SCAN PORTS
# In functional operation the top ties every scan_in low. scan_out follows the last flop of its chain; chains 0 to 2 run
# in the core tree and 3 to 11 in the lane tree, and each output keeps half its tree's period.
set_case_analysis 0 [get_ports scan_in*]
foreach {clock period first last} {core_clk 888.8 0 2 lane_clk 6000 3 11} {
  set chain_side [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_output_delay {*}$chain_side -max [expr {0.5 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# CROSSINGS
# Flat timing across the hierarchy reads the part below PARTITION CROSSINGS, to the end of this file, once for each
# copy, with crossing_prefix set to the copy's instance path and a slash, the crossing clocks to the top's clocks at
# the copy's pins, and crossing_lane_reset to the top's port that drives its lane_rst_n.
set crossing_prefix ""
set crossing_core_clock core_clk
set crossing_lane_clock lane_clk
set crossing_lane_reset [get_ports lane_rst_n]
set_input_delay -clock lane_clk 0 [get_ports lane_rst_n]

# PARTITION CROSSINGS
set core_clock [get_clocks $crossing_core_clock]
set lane_clock [get_clocks $crossing_lane_clock]

# ASYNCHRONOUS RESET
# lane_rst_n is raw from the pin; its synchronizers in both domains resolve it, so only its delay is bounded.
set_max_delay $crossing_max -ignore_clock_latency -from $crossing_lane_reset
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from $crossing_lane_reset

# CROSSINGS TO THE LANE CLOCK
# Each synchronizer input is bounded to one core period, which keeps the bits of a Gray pointer within one code step.
set read_pointer [get_pins "${crossing_prefix}*u_read_pointer_sync/meta*/D"]
# Read pointer, Gray coded: bounded, its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $core_clock -to $read_pointer
# Read pointer: no hold relation between the clocks.
set_false_path -hold -from $core_clock -to $read_pointer
set core_reset [get_pins "${crossing_prefix}u_core_reset_lane_sync/meta*/D"]
# Core reset into the lane domain, launched on the core clock (in the partition, at the core_rst_n port): bounded,
# its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $core_clock -to $core_reset
# Core reset into the lane domain: no hold relation between the clocks.
set_false_path -hold -from $core_clock -to $core_reset

# CROSSINGS TO THE CORE CLOCK
set write_pointer [get_pins "${crossing_prefix}*u_write_pointer_sync/meta*/D"]
# Write pointer, Gray coded: bounded, its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $lane_clock -to $write_pointer
# Write pointer: no hold relation between the clocks.
set_false_path -hold -from $lane_clock -to $write_pointer
set queue_pointer [get_pins "${crossing_prefix}*u_queue_pointer_sync/meta*/D"]
# Correction queue pointer, Gray coded: bounded, its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $lane_clock -to $queue_pointer
# Correction queue pointer: no hold relation between the clocks.
set_false_path -hold -from $lane_clock -to $queue_pointer
set overflow [get_pins "${crossing_prefix}u_overflow_sync/meta*/D"]
# Overflow toggle: bounded, its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $lane_clock -to $overflow
# Overflow toggle: no hold relation between the clocks.
set_false_path -hold -from $lane_clock -to $overflow
set lane_ready [get_pins "${crossing_prefix}u_lane_ready_sync/meta*/D"]
# Lane ready level: bounded, its two flops resolve the capture.
set_max_delay $crossing_max -ignore_clock_latency -from $lane_clock -to $lane_ready
# Lane ready level: no hold relation between the clocks.
set_false_path -hold -from $lane_clock -to $lane_ready

# HELD DATA READ ON THE CORE CLOCK
# A flag word or a queue entry is read two or more core cycles after the synchronized pointer that covers it, so the bound
# only has to keep its path within one core period.
set flag_words [get_cells "${crossing_prefix}u_flags/flags*"]
# Flag array words, read through the read-side mux: bounded, held while read.
set_max_delay $crossing_max -ignore_clock_latency -from $flag_words -to $core_clock
# Flag array words: no hold relation between the clocks.
set_false_path -hold -from $flag_words -to $core_clock
set queue_entries [get_cells "${crossing_prefix}u_queue/entries*"]
# Correction queue entries, read at the head: bounded, held while read.
set_max_delay $crossing_max -ignore_clock_latency -from $queue_entries -to $core_clock
# Correction queue entries: no hold relation between the clocks.
set_false_path -hold -from $queue_entries -to $core_clock
