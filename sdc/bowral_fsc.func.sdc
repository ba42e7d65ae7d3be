# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name sdi_clk -period 3367 [get_ports sdi_clk]
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name lane_clk_$lane -period 6000 [get_ports lane_clk_$lane]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks sdi_clk]
set_clock_uncertainty -setup 150 [get_clocks lane_clk_*]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: test_mode is tied low, so each clock_mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is tied low, so no chain shifts. The flow leaves it free, so that hold repair also sees the
# chains' shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# The tester is detached in functional operation: its clock and chain inputs are tied low.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM and FIFO macros have a typical view only, so their delays take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]

# LANE WORDS
# Valid 0.2 to 2.4 ns after the lane clock edge at the pin.
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay -clock lane_clk_$lane -max 2400 [get_ports frl_data_${lane}*]
  set_input_delay -clock lane_clk_$lane -min 200 [get_ports frl_data_${lane}*]
}

# SDI LINKS
# Stable from 1.5 ns before to 0.15 ns after the sdi_clk edge at the pin.
set_output_delay -clock sdi_clk -max 1500 [get_ports sdi_data_*]
set_output_delay -clock sdi_clk -min -150 [get_ports sdi_data_*]

# SCAN OUTPUTS
# Nothing observes scan_out in functional operation; each output follows the last flop of its chain and has to settle
# within one period of that flop's clock, less 1 ps, since sign-off reads a budget of nought at a partition's pin as
# none. A partition chain's last flop can sit a die's height from its pin. Chains 0 to 24 run in the core tree and 25
# to 35 in the SDI tree; of each partition's twelve, the first three run in its core tree and the rest in its lane tree.
source /opt/signoff/sdc.tcl
proc scan_output_budget {clock chains} {
  set chain_side [at_mean_arrival $clock]
  foreach chain $chains {
    set_output_delay {*}$chain_side -max 1 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set core_chains {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_chains $chain
}
set sdi_chains {}
for {set chain 25} {$chain < 36} {incr chain} {
  lappend sdi_chains $chain
}
for {set lane 0} {$lane < 4} {incr lane} {
  set first [expr {36 + 12 * $lane}]
  for {set chain $first} {$chain < $first + 3} {incr chain} {
    lappend core_chains $chain
  }
  set lane_chains {}
  for {set chain [expr {$first + 3}]} {$chain < $first + 12} {incr chain} {
    lappend lane_chains $chain
  }
  scan_output_budget lane_clk_$lane $lane_chains
}
scan_output_budget core_clk $core_chains
scan_output_budget sdi_clk $sdi_chains

# RESETS
# A reset pin has no timing of its own; a zero delay on the clock that takes it gives its paths
# a clocked start, and the bounds below replace their requirement.
source /opt/signoff/sdc.tcl
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
set_input_delay 0 {*}[at_mean_arrival sdi_clk] [get_ports sdi_rst_n]
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay 0 {*}[at_mean_arrival lane_clk_$lane] [get_ports lane_rst_n_$lane]
}
# Core and SDI resets are asynchronous at the pins and enter through their two-flop synchronizers.
set_max_delay 880 -ignore_clock_latency -from [get_ports {core_rst_n sdi_rst_n}]
# An asynchronous assertion has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports {core_rst_n sdi_rst_n}]
# Lane resets pass raw to the partitions, which synchronize them into both of their clocks.
set_max_delay 880 -ignore_clock_latency -to [get_pins u_lane*/lane_rst_n]
# An asynchronous assertion has no hold relation to the capturing clock.
set_false_path -hold -to [get_pins u_lane*/lane_rst_n]

# The synchronized core reset also enters each partition's lane-side reset synchronizer, which the partition's view
# times at its core_rst_n pin against the lane clock. The partition's own constraints bound that crossing by one core
# period, and this bound takes the top's part of it. It names the lane clocks as the capture, since the same pin
# also resets core-clock registers inside the partition, whose setup and hold are timed as usual. No other path at
# the top runs from the core clock to a lane clock.
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk_*]
# Reset crossing into the lane clock, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk_*]

# CROSSINGS INTO THE SDI DOMAIN
# Each crossing ends on the first flop of a sync_cell, and its held data is sampled only after
# a synchronized toggle or request; one core period bounds the skew between the bits of a word.

# Core reset seen in the SDI domain, by the status path and each link FIFO
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_status.u_sdi.u_core_up.meta*/D u_store.g_link*.u_fifo.u_core_down.meta*/D}]
# Reset crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_status.u_sdi.u_core_up.meta*/D u_store.g_link*.u_fifo.u_core_down.meta*/D}]

# Gray write pointers of the link FIFOs
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_store.g_link*.u_fifo.g_write_sync*.u_sync.meta*/D]
# Gray pointer crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_store.g_link*.u_fifo.g_write_sync*.u_sync.meta*/D]

# Link FIFO flush request
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_store.g_link*.u_fifo.u_flush_request.meta*/D]
# Handshake crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_store.g_link*.u_fifo.u_flush_request.meta*/D]

# Status snapshot request
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.u_request.meta*/D]
# Handshake crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.u_request.meta*/D]

# Frame start toggle
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.u_frame.meta*/D]
# Toggle crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.u_frame.meta*/D]

# Snapshot and configuration words, held while the request crosses
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_status.u_sdi.status*/D u_status.u_sdi.cfg*/D}]
# Held data, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_status.u_sdi.status*/D u_status.u_sdi.cfg*/D}]

# New-frame bit, held while the frame start toggle crosses
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.frame_new*/D]
# Held data, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_status.u_sdi.frame_new*/D]

# CROSSINGS INTO THE CORE DOMAIN

# SDI reset seen in the core domain, by the status path and each link FIFO
set_max_delay 880 -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_pins {u_status.u_sdi_up.meta*/D u_store.g_link*.u_fifo.u_sdi_down.meta*/D}]
# Reset crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks sdi_clk] -to [get_pins {u_status.u_sdi_up.meta*/D u_store.g_link*.u_fifo.u_sdi_down.meta*/D}]

# Gray read pointers of the link FIFOs
set_max_delay 880 -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_pins u_store.g_link*.u_fifo.g_read_sync*.u_sync.meta*/D]
# Gray pointer crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks sdi_clk] -to [get_pins u_store.g_link*.u_fifo.g_read_sync*.u_sync.meta*/D]

# Link FIFO flush acknowledge
set_max_delay 880 -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_pins u_store.g_link*.u_fifo.u_flush_ack.meta*/D]
# Handshake crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks sdi_clk] -to [get_pins u_store.g_link*.u_fifo.u_flush_ack.meta*/D]

# Status snapshot acknowledge
set_max_delay 880 -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_pins u_status.u_acknowledge.meta*/D]
# Handshake crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks sdi_clk] -to [get_pins u_status.u_acknowledge.meta*/D]

# Underrun and realignment event toggles of the four links
set_max_delay 880 -ignore_clock_latency -from [get_clocks sdi_clk] -to [get_pins {u_status.g_event*.u_underrun.meta*/D u_status.g_event*.u_realign.meta*/D}]
# Toggle crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks sdi_clk] -to [get_pins {u_status.g_event*.u_underrun.meta*/D u_status.g_event*.u_realign.meta*/D}]
