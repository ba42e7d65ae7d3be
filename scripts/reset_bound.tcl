source [file join [file dirname [info script]] checks_common.tcl]
source [file join [file dirname [info script]] view_design.tcl]

set tag "$mode.$corner"
set reset_pins [lsort [lmap cell $lanes {format %s/core_rst_n [get_full_name $cell]}]]

# CORE TO LANE CLOCK
# The top's core_rst_n bound names the lane clocks as its capture. Every path that it takes must end at a
# partition's core_rst_n pin, and each of the four pins must have one.
set ends [dict create]
foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks lane_clk_*] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  dict set ends $pin [expr {[$path is_path_delay] ? [get_property $path slack] : "unbounded"}]
}
set strays {}
foreach pin [dict keys $ends] {
  if {$pin ni $reset_pins} {
    lappend strays $pin
  }
}
figure "$tag.core_to_lane_endpoints" [dict size $ends]
expect "$tag.core_to_lane_elsewhere" [llength $strays] [expr {[llength $strays] == 0}] "== 0"
foreach pin $strays {
  puts "STRAY  $pin"
}
foreach pin $reset_pins {
  set present [dict exists $ends $pin]
  set slack [expr {$present ? [dict get $ends $pin] : "none"}]
  expect "$tag.$pin.lane_setup_ps" $slack [expr {[string is double -strict $slack] && $slack >= 0}] ">= 0"
}

# CORE CLOCK AT THE RESET PINS
# The same pins also reset core-clock registers inside the partition. Their setup and hold against core_clk
# stay timed against the core clock's period, not the bound, so a check of each kind must exist and meet.
foreach pin $reset_pins {
  foreach delay {max min} check {setup hold} {
    set slack none
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 100 \
      -endpoint_path_count 100] {
      if {[get_name [get_property $path endpoint_clock]] eq "core_clk"} {
        set slack [expr {[$path is_check] && ![$path is_path_delay] ? [get_property $path slack] : "bounded"}]
        break
      }
    }
    expect "$tag.$pin.core_${check}_ps" $slack [expr {[string is double -strict $slack] && $slack >= 0}] ">= 0"
  }
}

# HOLD INTO THE LANE CLOCKS
# The bound's hold relation is cut, so no hold path from the core clock may end on a lane clock.
set lane_holds [llength [find_timing_paths -from [get_clocks core_clk] -to [get_clocks lane_clk_*] \
  -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
expect "$tag.core_to_lane_hold_paths" $lane_holds [expr {$lane_holds == 0}] "== 0"

finish reset_bound
