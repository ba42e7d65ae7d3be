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

# CLOCK MUX DRIVE
# Each mux is an AO21x1, which took 40 ps at SS to drive its buffer's pin; the next size up drives it in less.
foreach mux $clock_muxes {
  set master [[$mux getMaster] getName]
  if {[regsub {^AO21x1_} $master AO21x2_ stronger]} {
    $mux swapMaster [[ord::get_db] findMaster $stronger]
    utl::report "Clock mux [$mux getName]: $master -> $stronger"
  }
}

# TRUNK RULE
# Trunks, the long single wires from a mux buffer to a tree's root or to a partition's pin, route on a wide rule: on
# the first 165 um of lane 3's trunk, a wire of the default width took 81 ps at SS, nearly all of it the wire's
# resistance. The rule covers M6 and M7 only, where the trunks route (CLOCK_ROUTING_LAYERS, pre_grt.tcl): on M4 and
# M5 a first run with the rule there too left 4,792 rectangle-only and 960 more cut spacing violations after the
# router's first pass. The width is three times the minimum (96 nm), since the deck bars every even multiple of
# the 32 nm minimum across a wire on M6 and M7 (M6.W.3, M7.W.3), which the router does not check; at double
# spacing a 96 nm wire keeps its neighbours two tracks off, as a 64 nm one did.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
set ::trunk_nets {}
proc trunk_rule {net} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend ::trunk_nets [$net getName]
}

# CORE AND SDI TRUNKS
# The flow's mux buffer drove the long wire from the pin on the south edge to the tree's root: 130 um to the SDI
# root (108 ps from pin to root, the root's own wire 80 ps) and 140 um to the core root (208 ps from pin to root).
# Each tree's root is now a BUFx12f at the middle of its sinks (CLOCK_ROOTS: net, x, y in um), fed by the mux
# buffer, itself a BUFx12f, over one wide trunk. The tree builder starts below the root. On the seventh pass's
# routed trees, BUFx24 at both places took the registers 12.6 ps (SDI) and 14.2 ps (core) later at SS, since the
# mux's AO21x2 and the mux buffer then drive the larger input.
foreach {name root_x root_y} $::env(CLOCK_ROOTS) {
  # insert_buffer leaves the net's name on the loads' side, so the named net is the mux buffer's output.
  set tree_net [$block findNet $name]
  set mux_buffer ""
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux_buffer [$iterm getInst]
    }
  }
  if {$mux_buffer eq "" || ![string match mux_buffer_* [$mux_buffer getName]]} {
    utl::error FLW 914 "$name is not driven by a mux buffer"
  }
  $mux_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set spot [free_spot [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]]
  set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$tree_net getName]] \
    -location [lmap value $spot {ord::dbu_to_microns $value}] -buffer_name clock_root_[string map {. _} $name]]
  # The named net stays on the loads' side again; the new net between the two buffers is the trunk.
  set trunk_net [[$mux_buffer findITerm Y] getNet]
  trunk_rule $trunk_net
  lassign [net_source_xy $trunk_net] x0 y0
  utl::report [format "Clock root %s for %s at %.1f %.1f, trunk %.1f um from its mux buffer" [get_full_name $root] \
    $name {*}[lmap value $spot {ord::dbu_to_microns $value}] \
    [ord::dbu_to_microns [expr {abs([lindex $spot 0] - $x0) + abs([lindex $spot 1] - $y0)}]]]
}

# LANE CLOCK TRUNKS
# Each lane mux drives its partition's lane_clk pin, 2 um from the partition's west edge on its south edge, and the
# partitions stand in one column above the lane pins. The flow's earlier trunks put a repeater in each channel at the
# mux's x, and the router took each wire between two repeaters round a partition on M4 and M5 (60 ps a stage).
# Each trunk is now a straight column above the pin, LANE_TRUNK_COLUMN um apart for each lane, over the partitions
# on M7, where their abstract leaves room: a buffer beside the mux, a repeater for each further LANE_TRUNK_SPAN um
# in the channel between partitions nearest its share of the way, and a buffer 3 um before the pin, which keeps the
# pin's slew low (294 ps on lane 3 without it, at global route). A span of 80 um came out 4 ps later than 160. All
# three are BUFx12f: on the seventh pass's routed trunks, a BUFx24 at the mux and BUFx16f repeaters took lane 3's pin
# 8.8 ps later at SS (164.6 against 155.8 ps), since each stage then drives a larger input.
set trunk_span [ord::microns_to_dbu $::env(LANE_TRUNK_SPAN)]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frl_lane"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box yMin] [$box yMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set channels {}
foreach lower [lrange $partition_boxes 0 end-1] upper [lrange $partition_boxes 1 end] {
  lappend channels [list [lindex $lower 1] [lindex $upper 0]]
}
set column 0
foreach name $::env(CLOCK_MUX_NETS) {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "frl_lane"} {
    continue
  }
  incr column
  set load [lindex $loads 0]
  set partition [[$load getInst] getName]
  lassign [iterm_xy $load] pin_x pin_y
  set x [expr {round($pin_x + $column * [ord::microns_to_dbu $::env(LANE_TRUNK_COLUMN)])}]
  lassign [net_source_xy $net] mux_x mux_y
  set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [lmap value [free_spot $mux_x $mux_y] {ord::dbu_to_microns $value}] \
    -buffer_name lane_trunk_${partition}_root]
  set root_inst [$block findInst [get_full_name $root]]
  lassign [[$root_inst findITerm Y] getAvgXY] found root_x root_y
  if {!$found} {
    lassign [$root_inst getLocation] root_x root_y
  }
  set length [expr {abs($root_x - $x) + abs($pin_y - $root_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $trunk_span)))}]
  # From the pin back to the root: the pin's repeater, then one in a channel for each further stage
  set target [get_pins $partition/lane_clk]
  set spots [list [list $x [expr {$pin_y - [ord::microns_to_dbu 3.0]}]]]
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set share [expr {$root_y + ($pin_y - $root_y) * double($stage) / $stages}]
    set channel [lindex [lsort -real -index 0 [lmap channel $channels {
      lassign $channel low high
      expr {$high < $pin_y ? [list [expr {abs(($low + $high) / 2.0 - $share)}] $low $high] : [continue]}
    }]] 0]
    lappend spots [list $x [expr {round(([lindex $channel 1] + [lindex $channel 2]) / 2.0)}]]
  }
  set index 0
  foreach spot $spots {
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [get_full_name [get_nets -of_objects $target]]] \
      -load_pins $target -location [lmap value $spot {ord::dbu_to_microns $value}] \
      -buffer_name lane_trunk_${partition}_[expr {$index == 0 ? "pin" : $stages - $index}]]
    set target [get_pins [get_full_name $buffer]/A]
    incr index
  }
  # Every net of the trunk but the pin's own short wire takes the wide rule.
  set trunk_net [[$root_inst findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm isInputSignal] && [string match lane_trunk_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    trunk_rule $trunk_net
    if {$next eq "" || [string match lane_trunk_${partition}_pin* [$next getName]]} {
      break
    }
    set trunk_net [[$next findITerm Y] getNet]
  }
  utl::report [format "Lane clock trunk to %s/lane_clk: %.1f um in %d stages, column at x %.2f um" $partition \
    [ord::dbu_to_microns $length] $stages [ord::dbu_to_microns $x]]
}
utl::report "Trunk nets on the wide rule: $::trunk_nets"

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
