# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: test_mode is tied high, so every clock_mux passes scan_clk to its tree.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en is tied high, so the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the tester shifts.
set_case_analysis 0 [get_ports {lane_clk_* core_clk sdi_clk}]
# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {lane_rst_n_* core_rst_n sdi_rst_n}]
# The tester holds the lane inputs low while it shifts.
set_case_analysis 0 [get_ports frl_data_*]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM and FIFO macros have a typical view only, so their delays take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]

# TESTER TIMING
# The tester strobes every output with the chain timing while it shifts, the links included.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 3000 [get_ports scan_in*]
set_input_delay {*}$tester -min 500 [get_ports scan_in*]
set_output_delay {*}$tester -max 3000 [get_ports {scan_out* sdi_data_*}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out* sdi_data_*}]

# FUNCTIONAL DATA INPUTS
# While the chains shift, scan_en is 1 at every scan flop, whose mux then takes SI and leaves D unobserved; own-scan-chains
# checks that every flop but the synchronizer first stages is on a chain and that each chained flop's SE comes from the
# scan_en port. The D pins, the ends of functional paths between trees that scan_clk reaches at different times, have
# no hold requirement while shifting. The netlist before scan replacement has no scan flop, and no exception.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# SYNCHRONIZER FIRST STAGES
# While the chains shift, every synchronizer's first stage is on no chain, and its output reaches, through gates
# only, nothing but D pins of chained scan flops, which scan_en turns to SI (own-scan-chains checks both for each
# first stage). What a first stage captures from another tree is then never observed, so the paths that end at its
# D pin, between trees that scan_clk reaches at different times, have no hold requirement while shifting.
set_false_path -hold -to [get_pins -hierarchical {*meta$*/D}]
