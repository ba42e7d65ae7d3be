source [file join [file dirname [info script]] checks_common.tcl]

set model [setting MODEL]
if {$model eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$model eq "views"} {
  source [file join [file dirname [info script]] view_design.tcl]
} else {
  refuse "MODEL is flat or views, not $model"
}
set out [setting SLACK_FILE]
set tag "$model.$mode.$corner"

# A boundary net without its wire times as if ideal, which is the error this comparison looks for.
if {$model eq "flat"} {
  expect "$tag.partially_annotated_drivers" $partially_annotated [expr {$partially_annotated == 0}] "== 0"
  if {$partially_annotated > 0} {
    refuse "flat design with $partially_annotated partially annotated drivers"
  }
}

# BOUNDARY PINS
# Every pin of every copy bar its two clock pins, under the same name at both levels of description.
set clock_ports {core_clk lane_clk}
set inputs {}
set outputs {}
set boundary [dict create]
foreach lane [lsort [lmap cell $lanes {get_full_name $cell}]] {
  set pins [get_pins $lane/*]
  foreach port $clock_ports {
    if {[llength [get_pins -quiet $lane/$port]] != 1} {
      refuse "$lane has no clock pin $port"
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[file tail $name] in $clock_ports} {
      continue
    }
    dict set boundary $name [get_property $pin direction]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
figure "$tag.boundary_inputs" [llength $inputs]
figure "$tag.boundary_outputs" [llength $outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  refuse "no boundary pins"
}

# The boundary pins that a path crosses, in order, clock pins aside. In the view each lies on the path. A flat
# path crosses between a pin inside a copy and one outside it, and the copy's own net there carries the port's name.
proc crossings {path_pins} {
  global boundary model clock_ports
  set found {}
  set previous ""
  foreach pin $path_pins {
    set name [get_full_name $pin]
    if {$model eq "views"} {
      if {[dict exists $boundary $name]} {
        lappend found $name
      }
      continue
    }
    if {$previous ne ""} {
      set inside_before [regexp {^(u_lane[0-9])/} [get_full_name $previous] -> lane_before]
      set inside_now [regexp {^(u_lane[0-9])/} $name -> lane_now]
      if {$inside_before != $inside_now || ($inside_now && $lane_before ne $lane_now)} {
        set inner_pins [expr {$inside_now ? [list $pin] : [list $previous]}]
        if {$inside_before && $inside_now} {
          set inner_pins [list $previous $pin]
        }
        foreach inner $inner_pins {
          set net [get_full_name [get_nets -of_objects $inner]]
          if {[file tail $net] in $clock_ports} {
            continue
          }
          if {![dict exists $boundary $net]} {
            refuse "a path crosses at [get_full_name $previous] to $name, on net $net, which is no partition pin"
          }
          lappend found $net
        }
      }
    }
    set previous $pin
  }
  return $found
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# OUTPUTS
# The worst path from the copies' outputs into each top endpoint.
set rows {}
set counts [dict create]
foreach {check min_max} {setup max hold min} {
  set keys 0
  set ends [find_timing_paths -through $outputs -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {![$end is_check]} {
      dict incr counts "out.$check.other_ends"
      continue
    }
    set crossed [crossings [[$end path] pins]]
    if {[llength $crossed] != 1 || [dict get $boundary [lindex $crossed 0]] ne "output"} {
      dict incr counts "out.$check.crossing_twice"
      continue
    }
    lappend rows [join [list $check out $endpoint [ps [$end slack]] check [lindex $crossed 0] \
      [get_full_name [get_property $end startpoint]]] \t]
    incr keys
  }
  figure "$tag.out.$check.keys" $keys
}

# INPUTS
# The worst path through each input pin, searched from the pin's own startpoints. A search through all input pins
# at once gave, past the first path to an endpoint, later paths up to 9 ps better than they are (flat, FF), so
# an endpoint that several pins reach hid the others' worst paths. A view's pin that the top bounds by an exception
# instead of its check is marked as such.
set keys [dict create setup 0 hold 0]
foreach pin $inputs {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  if {$model eq "views"} {
    set targets $pin
  } else {
    set targets [lmap load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {![string match $lane/* [get_full_name $load]]} continue
      set load
    }]
  }
  if {![llength $targets]} {
    continue
  }
  set starts [get_fanin -to $targets -flat -startpoints_only]
  if {![llength $starts]} {
    continue
  }
  set worst [dict create]
  foreach end [find_timing_paths -from $starts -through $pin -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {[$end is_check]} {
      set kind check
    } elseif {$model eq "views" && [get_full_name [$end pin]] eq $name} {
      set kind exception
    } else {
      dict incr counts "in.$check.other_ends"
      continue
    }
    set slack [ps [$end slack]]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $kind [get_full_name [get_property $end startpoint]]]
    }
  }
  dict for {check value} $worst {
    lassign $value slack kind startpoint
    lappend rows [join [list $check in $name $slack $kind $name $startpoint] \t]
    dict incr keys $check
  }
}
dict for {check count} $keys {
  figure "$tag.in.$check.keys" $count
}
dict for {name count} $counts {
  figure "$tag.$name" $count
}

file mkdir [file dirname $out]
set file [open $out.partial w]
puts $file [join [list check direction key slack_ps kind boundary_pin startpoint] \t]
puts $file [join $rows \n]
close $file
file rename -force $out.partial $out
figure "$tag.slack_file" $out
finish "boundary_timing $tag"
