source [file join [file dirname [info script]] checks_common.tcl]

set chain_limit [limit_from_env SCAN_CHAIN_LIMIT 250]
set lane_chains 12
set top_own_chains 36

# CELL KINDS
# A buffer, an inverter or a delay cell passes the chain or the clock on; the clock gate passes its clock.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc is_flop {master} {
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc is_first_stage {inst} {
  return [regexp {(^|[/.])meta\$} [$inst getName]]
}

# A synchronizer's first stage is unobserved while the chains shift when it is on no chain and its output reaches,
# through gates only (a synchronous reset puts one before the second stage), nothing but the D pins of chained scan
# flops, whose scan enable then selects SI.
proc first_stage_unobserved {inst chained} {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" || [dict exists $chained [$inst getName]]} {
    return 0
  }
  set nets [list [output_net $inst]]
  set seen [dict create]
  set loads 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$master isBlock] && ![is_flop $master] && ![string match ICG* [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend nets [$output getNet]
          }
        }
      } elseif {[is_flop $master] && [[$iterm getMTerm] getName] eq "D" && [$master findMTerm SI] ne "NULL" &&
                [dict exists $chained [$load getName]]} {
        incr loads
      } else {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}

# Root of a clock or enable: the port or the first cell that is neither a repeater nor a clock gate. Each net's
# root is kept, since every flop of a leaf net asks again.
set root_cache [dict create]
proc root_of {net} {
  global root_cache
  if {$net ne "NULL" && [dict exists $root_cache $net]} {
    return [dict get $root_cache $net]
  }
  set root [find_root $net]
  if {$net ne "NULL"} {
    dict set root_cache $net $root
  }
  return $root
}

proc find_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    lassign [driver_of $net] kind item
    if {$kind eq "port"} {
      return "port:$item"
    }
    if {$kind eq "none"} {
      return "undriven:[$net getName]"
    }
    set inst [$item getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "too_deep"
}

# Chain members reached from a net through repeaters: scan inputs of flops, scan outputs, and scan inputs of
# hardened blocks. A chain continues only where exactly one is found.
proc chain_targets {net} {
  set targets {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend targets [list block $inst $pin]
        }
      } elseif {[is_flop $master]} {
        if {$pin eq "SI"} {
          lappend targets [list flop $inst]
        }
      } elseif {[is_repeater $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $targets
}

proc port_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Walks one chain from its scan input. Returns a dict: flops (in order), blocks (instance and chain entered),
# end (the scan output reached) and fault (empty for a whole chain).
proc trace_chain {block index} {
  set chain [dict create flops {} blocks {} members {} end "" fault ""]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    dict set chain fault "no port scan_in\[$index\]"
    return $chain
  }
  set net [$port getNet]
  set visited [dict create]
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      set names [lmap target $targets {
        expr {[lindex $target 0] eq "port" ? [lindex $target 1] : [[lindex $target 1] getName]}
      }]
      dict set chain fault "[llength $targets] successors after [$net getName]: [lrange $names 0 3]"
      return $chain
    }
    set target [lindex $targets 0]
    switch [lindex $target 0] {
      port {
        dict set chain end [lindex $target 1]
        if {[port_index [lindex $target 1]] != $index} {
          dict set chain fault "ends at [lindex $target 1]"
        }
        return $chain
      }
      flop {
        set flop [lindex $target 1]
        if {[dict exists $visited [$flop getName]]} {
          dict set chain fault "loops back to [$flop getName]"
          return $chain
        }
        dict set visited [$flop getName] 1
        dict lappend chain flops $flop
        dict lappend chain members [list flop [$flop getName]]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          dict set chain fault "[$flop getName]/QN unconnected"
          return $chain
        }
      }
      block {
        lassign $target kind inst pin
        dict lappend chain blocks [list $inst [port_index $pin]]
        dict lappend chain members [list block [$inst getName] [port_index $pin]]
        set out [$inst findITerm "scan_out\[[port_index $pin]\]"]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          dict set chain fault "[$inst getName]/scan_out\[[port_index $pin]\] unconnected"
          return $chain
        }
        set net [$out getNet]
      }
    }
  }
}

proc scan_port_count {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match "scan_in\\\[*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# Judges every chain of a block and the flops left off them. Returns per chain: length, clock roots, fault.
proc judge_block {block label expected_chains} {
  set ports [scan_port_count $block]
  expect "$label.scan_in_ports" $ports [expr {$ports == $expected_chains}] "== $expected_chains"

  set chained [dict create]
  set results [dict create]
  for {set index 0} {$index < $ports} {incr index} {
    set chain [trace_chain $block $index]
    set flops [dict get $chain flops]
    set roots [lsort -unique [lmap flop $flops {root_of [[$flop findITerm CLK] getNet]}]]
    set enables_off 0
    foreach flop $flops {
      dict set chained [$flop getName] 1
      if {[root_of [[$flop findITerm SE] getNet]] ne "port:scan_en"} {
        incr enables_off
      }
    }
    set last [expr {[llength $flops] > 0 ? [lindex $flops end] : ""}]
    dict set results $index [dict create length [llength $flops] roots $roots \
      blocks [dict get $chain blocks] members [dict get $chain members] end [dict get $chain end] \
      fault [dict get $chain fault] \
      last_first_stage [expr {$last ne "" && [is_first_stage $last]}] enables_off $enables_off]
  }
  return [list $results $chained]
}

proc report_chain {label index result {extra_length 0} {extra_roots {}}} {
  global chain_limit
  set length [expr {[dict get $result length] + $extra_length}]
  set roots [lsort -unique [concat [dict get $result roots] $extra_roots]]
  set name "$label.chain_$index"
  figure "$name.flops" $length
  figure "$name.clock_roots" [join $roots ,]
  set fault [dict get $result fault]
  expect "$name.whole" [expr {$fault eq "" ? "yes" : "no"}] [expr {$fault eq ""}] "== yes"
  if {$fault ne ""} {
    puts "       $name: $fault"
  }
  expect "$name.length" $length [expr {$length > 0 && $length <= $chain_limit}] "<= $chain_limit"
  expect "$name.clock_trees" [llength $roots] [expr {[llength $roots] == 1}] "== 1"
  expect "$name.scan_enable_off_port" [dict get $result enables_off] [expr {[dict get $result enables_off] == 0}] "== 0"
  if {[dict get $result last_first_stage]} {
    expect "$name.ends_on_first_stage" yes 0 "== no"
  }
}

proc report_unchained {block label chained} {
  set flops 0
  set first_stages 0
  set loose {}
  set observed {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    incr flops
    if {[dict exists $chained [$inst getName]]} {
      continue
    }
    if {[is_first_stage $inst]} {
      incr first_stages
      if {![first_stage_unobserved $inst $chained]} {
        lappend observed $inst
      }
    } else {
      lappend loose $inst
    }
  }
  figure "$label.flops" $flops
  figure "$label.flops_chained" [dict size $chained]
  figure "$label.synchronizer_first_stages_unchained" $first_stages
  expect "$label.flops_on_no_chain" [llength $loose] [expr {[llength $loose] == 0}] "== 0"
  # The shift constraints take hold off the first stages' D pins; this is the reason that stands behind it.
  expect "$label.first_stages_seen_past_scan_mux" [llength $observed] [expr {[llength $observed] == 0}] "== 0"
  foreach inst [lrange $observed 0 9] {
    puts "       first stage seen other than at a chained flop's D: [$inst getName]"
  }
  foreach inst [lrange $loose 0 9] {
    puts "       unchained: [$inst getName] [[$inst getMaster] getName]"
  }
}

# CHAIN MAP
# A tree is named by the clock port that its root passes on: the port itself, or the functional input of the
# top's clock mux, which passes scan_clk when test_mode is 1.
proc tree_name {roots} {
  set names {}
  foreach root $roots {
    set ports {}
    if {[regexp {^port:(.+)$} $root -> port]} {
      lappend ports $port
    } elseif {[regexp {^cell:(.+)$} $root -> cell]} {
      foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^port:(.+)$} [root_of [$iterm getNet]] -> port] &&
            $port ni {scan_clk test_mode}} {
          lappend ports $port
        }
      }
    }
    lappend names {*}[expr {[llength $ports] ? $ports : [list $root]}]
  }
  return [join [lsort -unique $names] " "]
}

# One row a flop in shift order, the flop nearest scan_in first, named as timing names it, without the database's
# escapes.
proc write_map {path chains} {
  set file [open $path w]
  puts $file "chain,scan_in,scan_out,clock_tree,length,position,flop"
  foreach chain $chains {
    lassign $chain index end tree flops
    set position 0
    foreach flop $flops {
      puts $file [join [list $index "scan_in\[$index\]" $end $tree [llength $flops] $position [string map {\\ {}} $flop]] ,]
      incr position
    }
  }
  close $file
}
set map_chains {}

# LEVEL
set block [loaded_block]
set level [$block getName]
figure level $level

if {$level eq "frl_lane"} {
  lassign [judge_block $block $level $lane_chains] results chained
  dict for {index result} $results {
    report_chain $level $index $result
    set flops [lmap member [dict get $result members] {lindex $member 1}]
    lappend map_chains [list $index [dict get $result end] [tree_name [dict get $result roots]] $flops]
  }
  report_unchained $block $level $chained
} elseif {$level eq "bowral_fsc"} {
  # PARTITION CHAINS
  # The partition's chains are traced in its own database; the top only has to carry each one from its pins.
  if {![info exists ::env(LANE_DB)] || ![file exists $::env(LANE_DB)]} {
    refuse "the partition database is needed for the chains through the partitions; give it as LANE_DB"
  }
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_DB)
  set lane_block [[$lane_db getChip] getBlock]
  if {[$lane_block getName] ne "frl_lane"} {
    refuse "LANE_DB holds [$lane_block getName], not frl_lane"
  }
  lassign [judge_block $lane_block frl_lane $lane_chains] lane_results lane_chained
  set lane_roots [dict create]
  dict for {index result} $lane_results {
    set fault [dict get $result fault]
    expect "frl_lane.chain_$index.whole" [expr {$fault eq "" ? "yes" : "no"}] [expr {$fault eq ""}] "== yes"
    if {$fault ne ""} {
      puts "       frl_lane.chain_$index: $fault"
    }
    expect "frl_lane.chain_$index.clock_trees" [llength [dict get $result roots]] [expr {[llength [dict get $result roots]] == 1}] "== 1"
    dict set lane_roots $index [string map {port: {}} [lindex [dict get $result roots] 0]]
  }

  # TOP CHAINS
  lassign [judge_block $block $level [expr {$top_own_chains + 4 * $lane_chains}]] results chained
  set entered [dict create]
  set own 0
  dict for {index result} $results {
    # A partition chain counts its flops from the partition and its tree from the top's net on that clock pin.
    set extra_length 0
    set extra_roots {}
    foreach entry [dict get $result blocks] {
      lassign $entry inst lane_index
      dict incr entered "[$inst getName]:$lane_index"
      if {[dict exists $lane_results $lane_index]} {
        incr extra_length [dict get $lane_results $lane_index length]
        set pin [$inst findITerm [dict get $lane_roots $lane_index]]
        lappend extra_roots [expr {$pin eq "NULL" ? "unknown" : [root_of [$pin getNet]]}]
      } else {
        lappend extra_roots "no_partition_chain_$lane_index"
      }
    }
    if {[llength [dict get $result blocks]] == 0} {
      incr own
    }
    report_chain $level $index $result $extra_length $extra_roots

    # A partition chain's flops are named through the partition copy that holds them.
    set flops {}
    foreach member [dict get $result members] {
      lassign $member kind name lane_index
      if {$kind eq "flop"} {
        lappend flops $name
      } elseif {[dict exists $lane_results $lane_index]} {
        foreach lane_member [dict get $lane_results $lane_index members] {
          lappend flops $name/[lindex $lane_member 1]
        }
      }
    }
    set roots [lsort -unique [concat [dict get $result roots] $extra_roots]]
    lappend map_chains [list $index [dict get $result end] [tree_name $roots] $flops]
  }
  expect "$level.chains_of_its_own" $own [expr {$own == $top_own_chains}] "== $top_own_chains"

  # Every chain of every partition copy is carried exactly once, and each copy shifts with the top's scan_en.
  set carried 0
  set twice 0
  set enables_off 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frl_lane"} {
      continue
    }
    set enable [$inst findITerm scan_en]
    if {$enable eq "NULL" || [root_of [$enable getNet]] ne "port:scan_en"} {
      incr enables_off
    }
    for {set index 0} {$index < $lane_chains} {incr index} {
      set uses [expr {[dict exists $entered "[$inst getName]:$index"] ? [dict get $entered "[$inst getName]:$index"] : 0}]
      if {$uses == 1} {
        incr carried
      } elseif {$uses > 1} {
        incr twice
      }
    }
  }
  expect "$level.partition_chains_carried" $carried [expr {$carried == 4 * $lane_chains}] "== [expr {4 * $lane_chains}]"
  expect "$level.partition_chains_carried_twice" $twice [expr {$twice == 0}] "== 0"
  expect "$level.partitions_scan_enable_off_port" $enables_off [expr {$enables_off == 0}] "== 0"
  report_unchained $block $level $chained
} else {
  refuse "unknown level $level"
}

if {[info exists ::env(SCAN_CHAIN_MAP)] && $::env(SCAN_CHAIN_MAP) ne ""} {
  write_map $::env(SCAN_CHAIN_MAP) $map_chains
  figure "$level.scan_chain_map" $::env(SCAN_CHAIN_MAP)
}

finish "scan_chains $level"
