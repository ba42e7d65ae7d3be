set block [ord::get_db_block]
set repeater_step [ord::microns_to_dbu 100.0]
set test_master BUFx12f_ASAP7_75t_L

proc plan_macro_boxes {} {
  set boxes {}
  set halo [ord::microns_to_dbu 1.5]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}
set ::macro_boxes [plan_macro_boxes]

# A spot off every macro and inside the core, as near to (x, y) as the macro edges allow
proc free_spot {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 3000)}]
  set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 910 "[$net getName] has no driver"
}

# Point at a fraction of the way along the path that runs upright from (x0, y0) first, then across
proc path_point {x0 y0 x1 y1 fraction} {
  set upright [expr {abs($y1 - $y0)}]
  set across [expr {abs($x1 - $x0)}]
  set along [expr {$fraction * ($upright + $across)}]
  if {$along <= $upright} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
  }
  return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $upright)}] $y1]
}

# Repeaters from the net's driver to one load pin, the last at the pin; returns the first repeater's input
proc repeat_to {net load stages master prefix} {
  lassign [net_source_xy $net] x0 y0
  lassign [iterm_xy $load] x1 y1
  set target [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set spot [free_spot {*}[path_point $x0 $y0 $x1 $y1 [expr {double($stage) / $stages}]]]
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $target \
      -location [lmap value $spot {ord::dbu_to_microns $value}] -buffer_name ${prefix}_$stage]
    set target [get_pins [get_full_name $buffer]/A]
  }
}

# The port behind a net, through any buffers that placement put on the wire
proc net_port {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc path_length {net load} {
  lassign [net_source_xy $net] x0 y0
  lassign [iterm_xy $load] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# CLOCK MUXES AT THEIR PINS
# The placer drew the SDI mux 185 um west of its pin, towards the test clock's gate, which cost its tree 100 ps.
# Each mux now stands at the pin of its functional clock, with its buffer beside it, so the pin's wire is short
# and the buffer drives the wire to the tree's root at the middle of the sinks. With the mux at the middle of its
# sinks instead, a repeated trunk from the pin took the core tree 90 ps later.
set clock_muxes {}
foreach name $::env(CLOCK_MUX_NETS) {
  set net [$block findNet $name]
  set mux ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  lappend clock_muxes $mux
  foreach iterm [$mux getITerms] {
    set port [expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [net_port [$iterm getNet]] : ""}]
    if {$port in $::env(CLOCK_MUX_PORTS)} {
      set spot [free_spot {*}[net_source_xy [[$block findBTerm $port] getNet]]]
      $mux setLocation {*}$spot
      $mux setPlacementStatus PLACED
      utl::report "Clock mux [$mux getName] on $name placed at its pin $port,\
        [lmap value $spot {ord::dbu_to_microns $value}]"
    }
  }
}

source flow/common/pre_cts.tcl

# LANE CLOCK TRUNKS
# Each lane mux drives its partition's lane_clk pin, and the partitions stand in one column above the lane pins on
# the south edge: the AO21x1 mux drove up to 25 fF of wire up the column (413 ps slew, lane_clk_1 to 3 at 441 to
# 472 ps against 350 once routed). Each lane mux now drives a buffer beside it, which starts a trunk of repeaters
# at most LANE_TRUNK_STEP um apart, the last at the partition's pin.
set lane_trunk_step [expr {$::env(LANE_TRUNK_STEP) * 1.0}]
foreach name $::env(CLOCK_MUX_NETS) {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "frl_lane"} {
    continue
  }
  set load [lindex $loads 0]
  set partition [[$load getInst] getName]
  lassign [net_source_xy $net] x y
  set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [lmap value [free_spot $x $y] {ord::dbu_to_microns $value}] -buffer_name lane_trunk_${partition}_root]
  set trunk_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
  set length [ord::dbu_to_microns [path_length $trunk_net $load]]
  set stages [expr {max(1, int(ceil($length / $lane_trunk_step)))}]
  repeat_to $trunk_net $load $stages $test_master lane_trunk_${partition}
  utl::report [format "Lane clock trunk to %s/lane_clk: %.1f um, %d repeaters after the mux buffer" $partition \
    $length $stages]
}

# TEST CLOCK AND TEST MODE
# scan_clk and test_mode reach the six muxes, and test_mode the partitions, through nets that the repair leaves
# alone under case analysis. Each gets a repeater at its driver and a chain to every load, all chains of one
# length in stages, so that the test clock reaches every mux at about the same time.
set test_nets {}
foreach mux $clock_muxes {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [net_port $net] eq "" && $net ni $test_nets} {
      lappend test_nets $net
    }
  }
}
foreach port $::env(TEST_DISTRIBUTION_PORTS) {
  set net [[$block findBTerm $port] getNet]
  if {$net ni $test_nets} {
    lappend test_nets $net
  }
}
set test_index 0
foreach net $test_nets {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set longest 0
  foreach load $loads {
    set longest [expr {max($longest, [path_length $net $load])}]
  }
  set stages [expr {int(ceil($longest / double($repeater_step)))}]
  if {$stages < 2 || [llength $loads] < 2} {
    continue
  }
  lassign [net_source_xy $net] x y
  set root [insert_buffer -buffer_cell $test_master -net [get_nets [$net getName]] \
    -location [lmap value [free_spot $x $y] {ord::dbu_to_microns $value}] -buffer_name test_root_$test_index]
  set branch_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
  set load_index 0
  foreach load $loads {
    repeat_to $branch_net $load $stages $test_master test_${test_index}_$load_index
    incr load_index
  }
  utl::report "Test net [$net getName]: [llength $loads] loads, $stages repeaters to each"
  incr test_index
}
