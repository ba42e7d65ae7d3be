# WIDE TREE NETS
# The tree's nets that drive no register are its long ones, up to 200 um between the line store's macros, and their
# stages took 40 to 110 ps at SS (runs/clock_paths_1_1.rst), most of it the wire's resistance. Each such net of the
# core and SDI trees at least CLOCK_WIDE_MIN_LENGTH um long (half perimeter) takes the trunks' wide rule, and the
# platform routes it on CLOCK_ROUTING_LAYERS (pre_grt.tcl). From here on the clock wires are estimated at
# CLOCK_WIRE_RC (kohm and fF per um), the resistance of the wide rule on M6 and M7, so that the matching below
# balances the trees as they will be routed; the registers' own short leaf nets are estimated the same. The tree
# builder's own rule on its root nets (double spacing) gives way to the wide rule: global routing takes that rule
# off again (pre_grt.tcl), which left the tree's top levels, its longest nets, at the default width on M5.
proc wide_tree_nets {root_name} {
  set block [ord::get_db_block]
  set minimum [ord::microns_to_dbu $::env(CLOCK_WIDE_MIN_LENGTH)]
  set wide_rule [$block findNonDefaultRule clock_trunk]
  set nets [list [$block findNet $root_name]]
  set wide 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        set registers 1
      }
    }
    set box [$net getTermBBox]
    if {!$registers && [$net getNonDefaultRule] ne $wide_rule && [$box dx] + [$box dy] >= $minimum} {
      $net setNonDefaultRule $wide_rule
      incr wide
    }
  }
  return $wide
}
foreach root_name $::env(CLOCK_TRIM_NETS) {
  utl::report "Wide rule on [wide_tree_nets $root_name] nets of the tree below $root_name"
}
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]

# LATENCY MATCHING
# The tree builder leaves the leaves of one tree spread over 100 ps and more, since its branches run round the
# macros. From the root down, a branch whose leaves all lie more than the window ahead of the tree's latest leaf,
# and whose own spread fits the window, gets a chain of small buffers at its input; a wider branch is split into its
# own branches. A partition's clock pin counts as a leaf with the partition's own register insertion at the slow
# corner added, read off its routed tree.
set trim_window 35.0
set trim_tolerance 8.0
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc trim_driven {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [[$output getNet] getITerms]
}

proc trim_real_repeater {inst} {
  return [expr {[tree_repeater $inst] && [llength [trim_driven $inst]] > 0}]
}

# A branch's children: the buffers it drives, the partition pins on its net, and the registers on its net when it
# also drives buffers, taken as one group.
proc trim_children {inst} {
  set children {}
  set registers 0
  foreach iterm [trim_driven $inst] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[trim_real_repeater $load]} {
      lappend children [list node $load]
    } elseif {[[$load getMaster] getName] eq "frl_lane"} {
      lappend children [list partition $iterm]
    } elseif {![tree_repeater $load] && ![[$load getMaster] isBlock]} {
      set registers 1
    }
  }
  if {$registers && [llength [lsearch -all -index 0 $children node]] > 0} {
    lappend children [list registers $inst]
  }
  return $children
}

# Arrivals at the leaves below a branch: a buffer's output stands for the registers on its net. They are read once
# a round, before any change, since an edited net loses its parasitics and would read too early.
proc trim_leaves {child} {
  if {[info exists ::trim_cache($child)]} {
    return $::trim_cache($child)
  }
  set ::trim_cache($child) [trim_measure $child]
  return $::trim_cache($child)
}

proc trim_measure {child} {
  lassign $child kind object
  if {$kind eq "partition"} {
    set pin [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
    set arrival [expr {[get_property $pin arrival_max_rise] + $::env(CLOCK_TRIM_PARTITION_INSERTION)}]
    set ::trim_names($arrival) [[$object getInst] getName]
    return [list $arrival]
  }
  if {[string match clkbuf_sram_* [$object getName]]} {
    return {}
  }
  set children [trim_children $object]
  if {$kind eq "registers" || [llength $children] == 0} {
    set arrival [tree_arrival $object]
    set ::trim_names($arrival) [$object getName]
    set has_registers 0
    foreach iterm [trim_driven $object] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![tree_repeater $load] && ![[$load getMaster] isBlock]} {
        set has_registers 1
      }
    }
    return [expr {$has_registers ? [list $arrival] : {}}]
  }
  set leaves {}
  foreach grandchild $children {
    lappend leaves {*}[trim_leaves $grandchild]
  }
  return $leaves
}

# A chain of small buffers ahead of a branch, a partition pin or a group of registers
proc trim_delay {child stages} {
  lassign $child kind object
  set block [ord::get_db_block]
  if {$kind eq "registers"} {
    set net [[$object findITerm Y] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![tree_repeater $load] && ![[$load getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    lassign [$object getLocation] x y
  } else {
    set pins [list [expr {$kind eq "partition" ? $object : [$object findITerm A]}]]
    set net [[lindex $pins 0] getNet]
    lassign [[lindex $pins 0] getAvgXY] found x y
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $::trim_master "clock_trim_$::trim_count"]
    set output [odb::dbNet_create $block "clock_trim_net_$::trim_count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    $buffer setOrigin [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::trim_count
  }
}

proc trim_branch {child floor latest} {
  set leaves [trim_leaves $child]
  if {[llength $leaves] == 0} {
    return
  }
  set low [tcl::mathfunc::min {*}$leaves]
  set high [tcl::mathfunc::max {*}$leaves]
  if {$low >= $floor - $::trim_tolerance} {
    return
  }
  set room [expr {$latest - $high}]
  set need [expr {$floor - $low}]
  if {$room >= $need - $::trim_tolerance} {
    set stages [expr {int(round($need / $::trim_stage_delay))}]
    while {$stages > 0 && $stages * $::trim_stage_delay > $room + $::trim_tolerance} {
      incr stages -1
    }
    if {$stages > 0} {
      trim_delay $child $stages
      incr ::trim_branches
    }
    return
  }
  lassign $child kind object
  if {$kind eq "node"} {
    foreach grandchild [trim_children $object] {
      trim_branch $grandchild $floor $latest
    }
  }
}

set ::trim_master $trim_master
set ::trim_tolerance $trim_tolerance
set ::trim_count 0
foreach root_name $::env(CLOCK_TRIM_NETS) {
  set root [[ord::get_db_block] findNet $root_name]
  set top {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [tree_repeater [$iterm getInst]]} {
      lappend top [list node [$iterm getInst]]
    }
  }
  # The first round assumes a slow stage, so that it stops short of the floor; later rounds use the measured one.
  set ::trim_stage_delay 35.0
  set floor ""
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    array unset ::trim_cache
    set leaves {}
    foreach child $top {
      lappend leaves {*}[trim_leaves $child]
    }
    set low [tcl::mathfunc::min {*}$leaves]
    set high [tcl::mathfunc::max {*}$leaves]
    if {$floor eq ""} {
      set latest $high
      set floor [expr {$latest - $trim_window}]
    } elseif {$round == 2} {
      set ::trim_stage_delay [expr {max(12.0, $measured_stage)}]
    }
    utl::report [format "Trim %s round %d: %d leaves at %.1f to %.1f ps, stage %.1f ps" $root_name $round \
      [llength $leaves] $low $high $::trim_stage_delay]
    set sorted [lsort -real $leaves]
    foreach value [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
      if {[info exists ::trim_names($value)]} {
        utl::report [format "  leaf %s %.1f" $::trim_names($value) $value]
      }
    }
    set before $::trim_count
    set ::trim_branches 0
    foreach child $top {
      trim_branch $child $floor $latest
    }
    if {$::trim_count == $before} {
      break
    }
    if {$round == 1} {
      # Delay of one stage, from a chain just built
      set buffer [[ord::get_db_block] findInst "clock_trim_$before"]
      estimate_parasitics -placement
      set measured_stage [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    }
  }
}
utl::report "Latency matching: $::trim_count buffers"
detailed_placement
