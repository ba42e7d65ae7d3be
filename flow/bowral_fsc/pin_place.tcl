source [file join [file dirname [info script]] plan.tcl]

proc pin_on_track {value} {
  # M4 and M5 tracks both start at 0.012 um with a 0.048 um pitch.
  return [expr {12 + round(($value - 12) / 48.0) * 48}]
}

proc pin_row {names layer edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    pin_at $name $layer $edge [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

proc pin_at {name layer edge along} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set along [ord::dbu_to_microns [pin_on_track [expr {round($along)}]]]
  switch $edge {
    west  { set location [list $x0 $along]; set size {0.240 0.024} }
    east  { set location [list $x1 $along]; set size {0.240 0.024} }
    south { set location [list $along $y0]; set size {0.024 0.240} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set plan [top_plan]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# WEST EDGE
# Each lane word enters level with the partition pin that takes it, so that its wires run straight.
set lane 0
dict for {name spot} [dict get $plan lanes] {
  lassign $spot lane_x lane_y
  set master [[[ord::get_db_block] findInst $name] getMaster]
  foreach port [port_names frl_data_${lane}*] {
    regexp {\[(\d+)\]} $port -> bit
    set box [[$master findMTerm "frl_data\[$bit\]"] getBBox]
    pin_at $port M4 west [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  incr lane
}

# EAST EDGE
set quarter [expr {($core_y1 - $core_y0) / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set low [expr {$core_y0 + ($link + 0.1) * $quarter}]
  pin_row [port_names sdi_data_${link}*] M4 east $low [expr {$low + 0.8 * $quarter}]
}

# SOUTH EDGE
# Lane clocks and resets under the west half of the partitions, their chains beside the logic
# column that reaches the partitions' east pins, core and test clocks in the middle, sdi_clk east.
set lane_x [lindex [dict values [dict get $plan lanes]] 0 0]
set lane_east [dict get $plan lane_east]
set lane_pins {}
foreach clock [port_names lane_clk_*] {
  lappend lane_pins $clock [string map {clk rst_n} $clock]
}
pin_row $lane_pins M5 south [expr {$lane_x + 2000}] [expr {$lane_x + 26000}]

set lane_chains {}
set top_chains {}
foreach port [concat [port_names scan_in*] [port_names scan_out*]] {
  regexp {\[(\d+)\]} $port -> chain
  if {$chain >= 36} {
    lappend lane_chains $port
  } else {
    lappend top_chains $port
  }
}
pin_row $lane_chains M5 south [expr {$lane_east + 500}] [expr {$lane_east + 40000}]

set middle [expr {($die_x0 + $die_x1) / 2}]
pin_row [port_names {test_mode scan_en core_* scan_clk}] M5 south [expr {$middle - 5000}] [expr {$middle + 5000}]
pin_row $top_chains M5 south [expr {$middle + 10000}] [expr {[dict get $plan store_east] - 5000}]
pin_row [port_names {sdi_rst_n sdi_clk}] M5 south [expr {$die_x1 - 10000}] [expr {$die_x1 - 4000}]
