source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/bowral_fsc/eco_timing.tcl

# PARTITION OUTPUT BUFFERS
# The partition's timing views are written for the load that its SDC gives each output (set_load). An output that
# drives more at the top, a long net, is timed in the views through a table of its output buffer whose delay and slew
# into a long RC wire differ from the flat design's: on the second round's database the status outputs of u_lane2
# and u_lane3, which run 110 to 150 um to the status report, differed by up to 9.0 ps (FF) between view and flat
# slack. Every partition output whose top net loads it with more than that set_load gets a buffer beside its pin,
# which takes over the whole net, so that the pin drives the buffer's input over a short wire. Nothing else changes:
# no repair runs, and the other cells keep their places and wires.

# The load that the views are characterized for, from the partition's SDC
set sdc_file [open sdc/frl_lane.func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $sdc_text -> characterized_load]} {
  error "sdc/frl_lane.func.sdc sets no single load on all outputs"
}
set buffer_cell $::env(ECO_LANE_OUTPUT_BUFFER)
utl::report "ECO partition outputs: loads over $characterized_load fF get a $buffer_cell"

# Instance, master and place of every pin, so that the nets whose pins changed can be found after the edits
proc eco_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [[$iterm getMTerm] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The load on a net at the slow corner, from the second round's extraction: its pins' and its wire's capacitance
proc eco_net_load {net_name} {
  sta::redirect_string_begin
  report_net -scene slow -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    error "report_net gave no pin and wire capacitance for $net_name:\n$text"
  }
  return [expr {$pin_cap + $wire_cap}]
}

eco_mode func $::eco_spef_dir/eco_before.spef

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [eco_net_shapes]

# The outputs to buffer, chosen before any edit
set chosen {}
set checked 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "frl_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr checked
    set load [eco_net_load [$net getName]]
    if {$load > $characterized_load} {
      lappend chosen [list $iterm $load]
    }
  }
}
utl::report "ECO partition outputs: $checked driving a net, [llength $chosen] over $characterized_load fF"
foreach entry $chosen {
  lassign $entry iterm load
  utl::report [format "ECO partition output %s/%s: %.1f fF" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $load]
}
if {$checked == 0} {
  error "no partition output drives a net"
}

remove_fillers
global_route -start_incremental

set index 0
foreach entry $chosen {
  lassign $entry iterm load
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "$pin_name has no pin shape"
  }
  # Every load of the net moves to the buffer's output; the pin keeps its net.
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "$pin_name drives a port of the top, which a buffer by load pins does not take over"
  }
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $pin_name _] _]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_lane_out_$name -net_name eco_lane_out_net_$name
  incr index
}
utl::report "ECO partition output buffers: $index"

# LEGALIZATION
# Only the new buffers move: the others are locked around the placer and get their own status back after it.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    error "$name changed its master"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each buffer's distance from its partition pin, which the views take for a short wire
set farthest 0
foreach inst $added {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  set pin ""
  foreach iterm [[$input getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "frl_lane"} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] is driven by no partition pin"
  }
  lassign [$pin getAvgXY] found px py
  lassign [$input getAvgXY] found bx by
  set distance [ord::dbu_to_microns [expr {abs($px - $bx) + abs($py - $by)}]]
  set farthest [expr {max($farthest, $distance)}]
}
utl::report [format "ECO partition output buffers: [llength $added] placed, farthest %.1f um from its pin" $farthest]

# ROUTING
# Every net whose pins changed, moved or are new loses its wires and is routed again.
set nets_after [eco_net_shapes]
set rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "ECO nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

write_db $::env(RESULTS_DIR)/6_0_eco.odb
