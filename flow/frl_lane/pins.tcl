set die [ord::get_die_area]
set middle [expr {([lindex $die 0] + [lindex $die 2]) / 2}]

# WEST EDGE
set_io_pin_constraint -pin_names [get_ports frl_data*] -region left:*

# SOUTH EDGE, LANE HALF
set_io_pin_constraint -pin_names [get_ports {lane_clk lane_rst_n}] -region bottom:[lindex $die 0]-$middle

# EAST EDGE
# Test and static pins go east with the core side, since the top reaches a stacked partition only from its logic column.
set east [get_ports {core_clk core_rst_n rd_* lane_up st_* lane_id test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $east -region right:*
