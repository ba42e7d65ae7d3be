# SCAN CHAIN STITCHING
# Chains are stitched by location once global placement has placed the scan flops. Each clock net that the
# flops have before the tree is one tree, and a chain never leaves its tree, so no chain needs a lockup latch.
# Every tree gets enough chains to keep each within the longest allowed, and the rest go to the largest trees.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set longest_chain 250

set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend trees [$clock_net getName] $inst
}

# CHAINS PER TREE
# A level whose constraints time each chain against its own tree fixes the split and the order in SCAN_TREE_CHAINS.
set allotted [dict create]
set used 0
dict for {tree flops} $trees {
  set chains [expr {([llength $flops] + $longest_chain - 1) / $longest_chain}]
  dict set allotted $tree $chains
  incr used $chains
}
if {$used > $chain_count} {
  utl::error FLW 901 "Scan needs $used chains of at most $longest_chain flops and the level has $chain_count"
}
set tree_order [lsort [dict keys $trees]]
if {[info exists ::env(SCAN_TREE_CHAINS)]} {
  set tree_order [dict keys $::env(SCAN_TREE_CHAINS)]
  if {[lsort $tree_order] ne [lsort [dict keys $trees]]} {
    utl::error FLW 903 "SCAN_TREE_CHAINS names $tree_order, and the flops' trees are [dict keys $trees]"
  }
  dict for {tree chains} $::env(SCAN_TREE_CHAINS) {
    if {$chains < [dict get $allotted $tree]} {
      utl::error FLW 904 "$tree has [llength [dict get $trees $tree]] flops, too many for $chains chains"
    }
    incr used [expr {$chains - [dict get $allotted $tree]}]
    dict set allotted $tree $chains
  }
  if {$used != $chain_count} {
    utl::error FLW 905 "SCAN_TREE_CHAINS gives $used chains and the level has $chain_count"
  }
}
while {$used < $chain_count} {
  set widest ""
  set widest_length 0
  dict for {tree chains} $allotted {
    set length [expr {double([llength [dict get $trees $tree]]) / $chains}]
    if {$length > $widest_length} {
      set widest $tree
      set widest_length $length
    }
  }
  dict incr allotted $widest
  incr used
}

# ORDER BY LOCATION
# A tree's flops are cut into vertical stripes of equal count, one a chain, and each stripe runs bottom to top.
proc scan_flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc scan_flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

set chains {}
foreach tree $tree_order {
  set flops [lsort -command {apply {{a b} {expr {[scan_flop_x $a] - [scan_flop_x $b]}}}} [dict get $trees $tree]]
  set stripes [dict get $allotted $tree]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last [expr {($stripe + 1) * $total / $stripes - 1}]
    set members [lrange $flops $first $last]
    set members [lsort -command {apply {{a b} {expr {[scan_flop_y $a] - [scan_flop_y $b]}}}} $members]
    lappend chains [list $tree $members]
  }
}

# PORT BUFFERS
proc scan_port_buffer {block name input_net output_net location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setOrigin {*}$location
  $buffer setPlacementStatus PLACED
}

proc scan_pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock_net flops"
set index 0
foreach chain $chains {
  lassign $chain tree members
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  scan_port_buffer $block "scan_in_${index}_buffer" [$in_port getNet] $in_net [scan_pin_location $in_port]
  set previous $in_net
  set position 0
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_$position"]
    }
    set previous [$output getNet]
    incr position
  }

  # The scan output was tied low until now.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  scan_port_buffer $block "scan_out_${index}_buffer" $previous $out_net [scan_pin_location $out_port]

  puts $report "$index scan_in\[$index\] scan_out\[$index\] $tree [llength $members]"
  incr index
}
close $report
utl::report "Scan stitching: $index chains over [dict size $trees] clock trees"

# PARTITION CHAIN INPUTS
# A partition's own chains run from a top port straight to its pin. The flow's port buffering leaves out inputs
# held by case analysis, so each such port gets its buffer here.
set partition_inputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set macro_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro_only 0
    }
  }
  if {!$macro_only} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  scan_port_buffer $block "${name}_buffer" $net $buffered [scan_pin_location $bterm]
  incr partition_inputs
}
utl::report "Scan inputs of partition chains buffered at their ports: $partition_inputs"
