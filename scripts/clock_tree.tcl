source [file join [file dirname [info script]] flat_design.tcl]

set tag "${mode}.$corner"

# LIMITS
# Insertion and skew at every corner; scan_clk has no limit of its own.
set limits [dict create \
  core_clk   [list [limit_from_env CORE_INSERTION_LIMIT_PS 595.0] [limit_from_env CORE_SKEW_LIMIT_PS 100.0]] \
  lane_clk_0 [list [limit_from_env LANE_INSERTION_LIMIT_PS 350.0] [limit_from_env LANE_SKEW_LIMIT_PS 80.0]] \
  lane_clk_1 [list [limit_from_env LANE_INSERTION_LIMIT_PS 350.0] [limit_from_env LANE_SKEW_LIMIT_PS 80.0]] \
  lane_clk_2 [list [limit_from_env LANE_INSERTION_LIMIT_PS 350.0] [limit_from_env LANE_SKEW_LIMIT_PS 80.0]] \
  lane_clk_3 [list [limit_from_env LANE_INSERTION_LIMIT_PS 350.0] [limit_from_env LANE_SKEW_LIMIT_PS 80.0]] \
  sdi_clk    [list [limit_from_env SDI_INSERTION_LIMIT_PS 350.0] [limit_from_env SDI_SKEW_LIMIT_PS 80.0]]]
set expected [dict create func {core_clk lane_clk_0 lane_clk_1 lane_clk_2 lane_clk_3 sdi_clk} shift {scan_clk}]
if {![dict exists $expected $mode]} {
  refuse "unknown mode $mode"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

expect "$tag.unannotated_loaded_drivers" $unannotated [expr {$unannotated == 0}] "== 0"

# MACRO CLOCK PINS
# all_registers leaves out macro clock pins that start no path, such as the register files' write clocks.
set macro_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  refuse "no macro clock pin found"
}

# SINKS
# Insertion is the late arrival of the rising edge at each register or macro clock pin, from the top's clock
# port; skew is the spread of those arrivals over the tree.
foreach clock_name [dict get $expected $mode] {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    refuse "the $mode constraints define no clock $clock_name"
  }
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin $macro_clock_pins {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  if {[dict size $sinks] == 0} {
    refuse "$clock_name reaches no register"
  }
  set all {}
  set flops {}
  set macros {}
  set partition {}
  set earliest [list "" 1e30]
  set latest [list "" -1e30]
  dict for {pin_name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      refuse "no clock arrival at $pin_name"
    }
    lappend all $arrival
    if {$arrival < [lindex $earliest 1]} {
      set earliest [list $pin_name $arrival]
    }
    if {$arrival > [lindex $latest 1]} {
      set latest [list $pin_name $arrival]
    }
    if {[string match fake* [get_property [$pin instance] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
    if {[string match {u_lane[0-9]/*} $pin_name]} {
      lappend partition $arrival
    }
  }

  set name "$tag.$clock_name"
  lassign [spread $all] low mean high skew
  figure "$name.sinks" [llength $all]
  figure "$name.macro_sinks" [llength $macros]
  figure "$name.partition_sinks" [llength $partition]
  figure "$name.insertion_min_ps" [format %.1f $low]
  figure "$name.insertion_mean_ps" [format %.1f $mean]
  figure "$name.earliest_sink" [lindex $earliest 0]
  figure "$name.latest_sink" [lindex $latest 0]
  if {[llength $flops] > 0} {
    lassign [spread $flops] flop_low flop_mean flop_high flop_skew
    figure "$name.register_insertion_min_ps" [format %.1f $flop_low]
    figure "$name.register_insertion_max_ps" [format %.1f $flop_high]
    figure "$name.register_skew_ps" [format %.1f $flop_skew]
  }
  if {[llength $macros] > 0} {
    lassign [spread $macros] macro_low macro_mean macro_high
    figure "$name.macro_insertion_min_ps" [format %.1f $macro_low]
    figure "$name.macro_insertion_max_ps" [format %.1f $macro_high]
  }
  if {[llength $partition] > 0} {
    lassign [spread $partition] lane_low lane_mean lane_high
    figure "$name.partition_insertion_min_ps" [format %.1f $lane_low]
    figure "$name.partition_insertion_max_ps" [format %.1f $lane_high]
  }
  figure "$name.all_sink_skew_ps" [format %.1f $skew]

  # SRAM LEAD
  # SRAM clock pins are clocked early on purpose, so the skew target counts registers only. Each SRAM pin is
  # reported with its lead over the registers that drive its inputs.
  set leads {}
  dict for {pin_name pin} $sinks {
    if {![string match fake* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set inputs {}
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {![get_property $input is_clock]} {
        lappend inputs $input
      }
    }
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[sta::object_type $start] ne "Pin" || [get_property $start direction] ne "input"} {
        continue
      }
      if {$clock_name in [lmap clock [get_property $start clocks] {get_name $clock}]} {
        set arrival [get_property $start arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          lappend drivers $arrival
        }
      }
    }
    if {[llength $drivers] == 0} {
      continue
    }
    set lead [expr {[tcl::mathop::+ {*}$drivers] / double([llength $drivers]) - [get_property $pin arrival_max_rise]}]
    lappend leads $lead
    figure "$name.lead_ps.$pin_name" [format %.1f $lead]
  }
  if {[llength $leads] > 0} {
    figure "$name.sram_lead_min_ps" [format %.1f [tcl::mathfunc::min {*}$leads]]
    figure "$name.sram_lead_max_ps" [format %.1f [tcl::mathfunc::max {*}$leads]]
  }

  if {[llength $flops] == 0} {
    refuse "$clock_name reaches no register"
  }
  if {[dict exists $limits $clock_name]} {
    lassign [dict get $limits $clock_name] insertion_limit skew_limit
    expect "$name.insertion_max_ps" [format %.1f $high] [expr {$high <= $insertion_limit}] "<= $insertion_limit"
    expect "$name.skew_ps" [format %.1f $flop_skew] [expr {$flop_skew <= $skew_limit}] "<= $skew_limit"
  } else {
    figure "$name.insertion_max_ps" [format %.1f $high]
    figure "$name.skew_ps" [format %.1f $flop_skew]
  }
}

# PARTITION CLOCK PINS
# The scan clock's arrival at each partition's clock pins, which the partition's shift constraints state.
if {$mode eq "shift"} {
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
        refuse "no scan clock arrival inside $lane/$pin_name"
      }
      figure "$tag.$lane.${pin_name}_pin_arrival_ps" [format %.1f [tcl::mathfunc::min {*}$arrivals]]
    }
  }
}

finish "clock_tree $mode $corner"
