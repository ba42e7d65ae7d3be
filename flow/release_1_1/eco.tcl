source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/bowral_fsc/eco_timing.tcl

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

eco_mode func $::eco_spef_dir/eco_before.spef

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [eco_net_shapes]

remove_fillers

# LANE CLOCK TRUNKS
# The flow's trunk from each lane mux to its partition's lane_clk pin has a repeater in each channel between the
# partitions that it passes, and the router took each wire between them round the west edge of the partition
# between, on M4 and M5: 115 um of wire for 69 um of distance, about 60 ps a stage at SS, lane_clk_3 at 402.1 ps
# against 350. For each partition named in ECO_LANE_TRUNKS the trunk is rebuilt as a straight column above the
# pin, routed on M6 and M7 alone (ECO_LANE_TRUNK_LAYERS; M7 runs over the partitions, whose abstract leaves it
# free): the mux buffer stays, the repeater 3 um before the pin stays, and one repeater is kept for each further
# ECO_LANE_TRUNK_SPAN um, in the channel nearest its share of the way. The others are removed. Once routed, with
# a span of 160 um, lane_clk_2 and lane_clk_3 reached their registers at 327.9 and 361.5 ps at SS (357.6 and 402.1
# before); the first stage to lane 3, 165 um of M6 and M7, took 81 ps, the next 72 um 30 ps. A span of 80 um, a
# repeater in every channel, came out at 330.3 and 365.9 ps, and without the pin's repeater the pin's slew rose to
# 113 and 294 ps at global route.

proc eco_trunk_chain {partition} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {[string match lane_trunk_${partition}_root* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    utl::error FLW 912 "no lane clock trunk to $partition"
  }
  set chain [list $root]
  while {1} {
    set next ""
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match lane_trunk_${partition}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
  }
  return $chain
}

# A buffer's loads go over to its input net, and the buffer and its output net are removed.
proc eco_drop_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  foreach net [list $in $out] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

set ::eco_trunk_partitions [expr {[info exists ::env(ECO_LANE_TRUNKS)] ? $::env(ECO_LANE_TRUNKS) : ""}]
if {[llength $::eco_trunk_partitions]} {
  set trunk_span [ord::microns_to_dbu $::env(ECO_LANE_TRUNK_SPAN)]
  # Channels between the partitions, bottom to top, as (low, high)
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
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ECO_LANE_TRUNK_LAYERS)
  global_route -start_incremental
  set moved {}
  set column 0
  foreach partition $::eco_trunk_partitions {
    incr column
    set chain [eco_trunk_chain $partition]
    set root [lindex $chain 0]
    set pin [[$block findInst $partition] findITerm lane_clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [[$root findITerm Y] getAvgXY] found root_x root_y
    set x [expr {$pin_x + $column * [ord::microns_to_dbu 1.7]}]
    set length [expr {abs($root_x - $x) + abs($pin_y - $root_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $trunk_span)))}]
    set last [lindex $chain end]
    set spare [lrange $chain 1 end-1]
    set kept {}
    for {set stage 1} {$stage < $stages} {incr stage} {
      if {![llength $spare]} {
        utl::error FLW 913 "the trunk to $partition has too few repeaters for $stages stages"
      }
      set target [expr {$root_y + ($pin_y - $root_y) * double($stage) / $stages}]
      set channel [lindex [lsort -real -index 0 [lmap channel $channels {
        lassign $channel low high
        expr {$high < $pin_y ? [list [expr {abs(($low + $high) / 2.0 - $target)}] $low $high] : [continue]}
      }]] 0]
      set inst [lindex $spare 0]
      set spare [lrange $spare 1 end]
      $inst setLocation [expr {round($x)}] [expr {round(([lindex $channel 1] + [lindex $channel 2]) / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend kept $inst
      lappend moved $inst
    }
    foreach inst $spare {
      utl::report "ECO lane trunk to $partition: [$inst getName] removed"
      eco_drop_buffer $inst
    }
    # The trunk's nets from the mux buffer to the repeater at the pin lose their wires.
    foreach inst [concat [list $root] $kept] {
      set net [[$inst findITerm Y] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::report [format "ECO lane trunk to %s: %.1f um, %d stages, repeaters %s" $partition \
      [ord::dbu_to_microns $length] $stages [lmap inst [concat $kept [list $last]] {$inst getName}]]
  }
  # The moved repeaters are legalized alone.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    utl::report [format "ECO lane trunk repeater %s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

global_route -start_incremental

# Between the repairs, the nets that one of them changed are routed globally, so that the next one times them by
# their new global route.
proc eco_global_route_changed {} {
  global_route -end_incremental
  global_route -start_incremental
}

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the scan inputs of the partitions' chains meet the
# partition pins bare. Each input that meets a partition and no buffer or inverter gets a buffer next to its port.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set partition 0
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set partition 1
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set buffered 1
    }
  }
  if {!$partition || $buffered} {
    continue
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}port_buffer \
    -net_name ${name}port_buffered
  incr port_buffers
  utl::report "ECO port buffer at [$bterm getName]"
}
utl::report "ECO port buffers: $port_buffers"

# SETUP
# Setup is repaired first, on the extracted parasitics; the nets that it changes are timed by their new global
# routes. The margin covers the difference between an edited net's global route and its detailed one. Pins are not
# swapped and gates not cloned, so that the nets keep their pins. The delay cells are for hold repair only, and are
# barred until then.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -verbose
eco_global_route_changed

# SLEW
# The flow's repair aimed 10% under the 320 ps limit on global routes; once routed, some nets came out over it.
# repair_design is not run here: on this top it put a BUFx2 on a net of a path 25 ps short, which then missed by
# 137 ps once routed, and after a setup repair it stopped on a net whose global route no longer reached its pins
# (RSZ-0074). Each net with a pin over 288 ps (10% under the limit) instead gets its driver sized up and, for a data
# net, a buffer halfway to its loads, which takes them over. Nets that the setup repair changed are skipped, since
# their extracted slews no longer hold.
# A second round (ECO_SLEW_SIZE_FIRST) aims at ECO_SLEW_TARGET_PS and sizes each driver up the drive ladder first, on
# the net's own extracted wire; only a data net whose pins are still over the target after that, and whose worst
# setup slack is at least ECO_SLEW_SPLIT_SLACK_PS, gets the buffer. The first round on this top split a net on a path
# 25 ps short of its target, which then missed by 28 ps once routed.
set eco_slew_target [expr {[info exists ::env(ECO_SLEW_TARGET_PS)] ? $::env(ECO_SLEW_TARGET_PS) : 288}]
set ::eco_size_first [expr {[info exists ::env(ECO_SLEW_SIZE_FIRST)] && $::env(ECO_SLEW_SIZE_FIRST)}]
set ::eco_split_slack [expr {[info exists ::env(ECO_SLEW_SPLIT_SLACK_PS)] ? $::env(ECO_SLEW_SPLIT_SLACK_PS) : -1e9}]
set_max_transition $eco_slew_target [current_design]

# The next master up the drive ladder of the same function and threshold, or "" at the top of it
proc eco_larger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem drive fraction fast suffix]} {
    return ""
  }
  set now [expr {$drive + ($fraction ne "" ? 0.5 : 0.0)}]
  foreach step {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$step <= $now} {
      continue
    }
    foreach candidate [list $stem$step$fast$suffix $stem$step$suffix ${stem}${step}f$suffix] {
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}

proc eco_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc eco_slew_left {nets_before} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -violators -max_count 1000000 -no_line_splits
  set over [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} \
    [sta::redirect_string_end]] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend over [[$iterm getNet] getName] $iterm
  }
  set split 0
  set sized 0
  dict for {net_name iterms} $over {
    set net [$block findNet $net_name]
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne [lsort $pins]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    # A clock net keeps its loads: a buffer halfway would delay them against the rest of their tree, so only its
    # driver is sized up.
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {$::eco_size_first} {
      # The driver, whether or not its own pin is over the target
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      for {set step 0} {$step < 3} {incr step} {
        set larger [eco_larger_master [[$inst getMaster] getName]]
        if {$larger eq "" || [tcl::mathfunc::max {*}[lmap iterm $iterms {eco_pin_slew $iterm}] 0] <= \
          $::eco_slew_target_now} {
          break
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
        incr sized
      }
      set loads [lmap iterm $loads {expr {[eco_pin_slew $iterm] > $::eco_slew_target_now ? $iterm : [continue]}}]
      if {[llength $loads] && !$clock} {
        set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max]
        if {$slack < $::eco_split_slack} {
          utl::report [format "ECO slew: %s left over the target, its slack %.1f ps" $net_name $slack]
          incr ::eco_slew_left_over
          continue
        }
      }
    } elseif {$driver ne ""} {
      set inst [$driver getInst]
      set larger [regsub {x1_ASAP7} [regsub {x2_ASAP7} [[$inst getMaster] getName] x4_ASAP7] x2_ASAP7]
      if {[[ord::get_db] findMaster $larger] ne "NULL" && $larger ne [[$inst getMaster] getName]} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
        incr sized
      }
    }
    if {![llength $loads] || $clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }
    set x 0.0
    set y 0.0
    set load_pins {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $load_pins \
      -location [list [ord::dbu_to_microns [expr {round(($x + $driver_x) / 2)}]] \
      [ord::dbu_to_microns [expr {round(($y + $driver_y) / 2)}]]] \
      -buffer_name eco_slew_$::eco_slew_index -net_name eco_slew_net_$::eco_slew_index
    incr ::eco_slew_index
    incr split
  }
  utl::report "ECO slew: $split nets split, $sized drivers sized up, $::eco_slew_left_over nets left over the target"
}
set ::eco_slew_index 0
set ::eco_slew_left_over 0
set ::eco_slew_target_now $eco_slew_target
eco_slew_left $nets_before
eco_global_route_changed

# SETUP AND HOLD
# The slew edits moved some paths; setup is repaired again, to half the margin, before hold.
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) / 2.0}] -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
eco_global_route_changed
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose

# Hold repair can leave a few endpoints. Each gets a delay cell in front of its pin, and again if one is not enough.
proc eco_hold_patch {margin} {
  set block [ord::get_db_block]
  set patched 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin]
    set pins [lmap end $ends { get_property $end endpoint }]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        utl::warn FLW 911 "hold endpoint $name is no instance pin"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_net_$::eco_hold_index
      incr ::eco_hold_index
      incr patched
    }
  }
  utl::report "ECO hold delay cells at single pins: $patched"
}
set ::eco_hold_index 0
eco_hold_patch 5
eco_global_route_changed

# SHIFT MODE
# The same write data into the line store miss hold in shift as well, launched from the scan clock's trees. The
# nets changed above keep their old parasitics here, and the new ones have none.
eco_mode shift $::eco_spef_dir/eco_before.spef
repair_timing -hold -hold_margin 5 -verbose
eco_hold_patch 5
eco_mode func $::eco_spef_dir/eco_before.spef

# LEGALIZATION
# Only new and resized cells move: the others are locked around the placer and get their own status back after it.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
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

set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
utl::report "ECO cells added [llength $added], resized [llength $resized]"
dict for {master count} $added_masters {
  utl::report [format "ECO added %-24s %5d" $master $count]
}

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
