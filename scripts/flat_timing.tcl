source [file join [file dirname [info script]] flat_design.tcl]

set setup_limit [limit_from_env SETUP_SLACK_LIMIT_PS 0.0]
set hold_limit [limit_from_env HOLD_SLACK_LIMIT_PS 0.0]
set out_dir [setting OUT_DIR]
file mkdir $out_dir
set tag "${mode}.$corner"

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

figure "$tag.unannotated_drivers" $unannotated_drivers
figure "$tag.partially_annotated_drivers" $partially_annotated
expect "$tag.unannotated_loaded_drivers" $unannotated [expr {$unannotated == 0}] "== 0"
foreach name $unannotated_examples {
  puts "       unannotated: $name"
}

# WHOLE DESIGN
foreach {check min_max limit} [list setup max $setup_limit hold min $hold_limit] {
  set worst [ps [sta::worst_slack_cmd $min_max]]
  figure "$tag.${check}_tns_ps" [format %.1f [ps [sta::total_negative_slack_cmd $min_max]]]
  figure "$tag.${check}_violating_endpoints" [sta::endpoint_violation_count $min_max]
  expect "$tag.${check}_wns_ps" [format %.1f $worst] [expr {$worst >= $limit}] ">= $limit"
}

# BY LEVEL
# An endpoint inside a partition copy counts for the partition, any other for the top.
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  refuse "no timing endpoints"
}
set levels {frl_lane bowral_fsc}
set worst_pins [dict create]
foreach level $levels {
  foreach check {setup hold} {
    dict set worst_pins $level.$check [list "" 1e30]
    set tns($level.$check) 0.0
    set count($level.$check) 0
    set timed($level.$check) 0
  }
}
set hold_slacks {}
foreach pin $endpoints {
  set level [expr {[string match {u_lane[0-9]/*} [get_full_name $pin]] ? "frl_lane" : "bowral_fsc"}]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$check eq "hold"} {
      lappend hold_slacks [format "%s %.1f %s" $level $slack [get_full_name $pin]]
    }
    incr timed($level.$check)
    if {$slack < 0} {
      set tns($level.$check) [expr {$tns($level.$check) + $slack}]
      incr count($level.$check)
    }
    if {$slack < [lindex [dict get $worst_pins $level.$check] 1]} {
      dict set worst_pins $level.$check [list $pin $slack]
    }
  }
}
foreach level $levels {
  foreach check {setup hold} {
    lassign [dict get $worst_pins $level.$check] pin slack
    figure "$tag.$level.${check}_endpoints" $timed($level.$check)
    figure "$tag.$level.${check}_wns_ps" [expr {$pin eq "" ? "none" : [format %.1f $slack]}]
    figure "$tag.$level.${check}_tns_ps" [format %.1f $tns($level.$check)]
    figure "$tag.$level.${check}_violating_endpoints" $count($level.$check)
    figure "$tag.$level.${check}_worst_endpoint" [expr {$pin eq "" ? "none" : [get_full_name $pin]}]
  }
}

# HOLD SLACKS
# One line an endpoint, for the hold histograms of the hand-off reports
set slack_file [file join $out_dir $tag.hold.slacks]
set file [open $slack_file.partial w]
puts $file [join $hold_slacks "\n"]
close $file
file rename -force $slack_file.partial $slack_file
figure "$tag.hold_slacks" $slack_file

# WORST PATHS
foreach {check min_max} {setup max hold min} {
  set report [file join $out_dir $tag.$check.rpt]
  sta::redirect_file_begin $report
  puts "# $mode $corner $check: worst path of each group"
  report_checks -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  foreach level $levels {
    set pin [lindex [dict get $worst_pins $level.$check] 0]
    if {$pin ne ""} {
      puts "# $mode $corner $check: worst endpoint in $level"
      report_checks -path_delay $min_max -to $pin -fields {slew cap fanout} -digits 1
    }
  }
  sta::redirect_file_end
  figure "$tag.${check}_paths" $report
}

# PARTITION CLOCK PINS
# The clock's arrival at each copy's clock pins, at the first loads inside it. The hand-off sets it against the
# arrival that the partition's constraints assume.
foreach lane [lsort [lmap cell [get_cells -filter "ref_name == frl_lane" *] {get_full_name $cell}]] {
  foreach pin_name {lane_clk core_clk} {
    set arrivals {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $lane/$pin_name] -filter "direction == input"] {
      set arrival [get_property $load arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      refuse "no clock arrival inside $lane/$pin_name"
    }
    figure "$tag.$lane.${pin_name}_pin_arrival_ps" [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  }
}

finish "flat_timing $mode $corner"
