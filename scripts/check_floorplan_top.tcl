set channel_limit 10.0
set spine_minimum 5.0
set misses 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc figure {name value} {
  puts [format "FIGURE %-34s %s" $name $value]
}

proc expect {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "MISS  $message"
    incr misses
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# West or east: the side of the instance that holds its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "MISS  no database loaded; give it with -db"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
figure die_um "[um [$die dx]] x [um [$die dy]]"

# PARTITIONS
set lanes [instances_of frl_lane]
expect {[llength $lanes] == 4} "four frl_lane partitions ([llength $lanes])"
set west_gap [um [expr {[[[lindex $lanes 0] getBBox] xMin] - [$die xMin]}]]
figure partition_west_gap_um $west_gap
expect {$west_gap <= $channel_limit} "partitions within $channel_limit um of the west edge"
set previous ""
foreach lane $lanes {
  set box [$lane getBBox]
  expect {[$box xMin] == [[[lindex $lanes 0] getBBox] xMin]} "[$lane getName] in the west column"
  if {$previous ne ""} {
    set gap [um [expr {[$box yMin] - [$previous yMax]}]]
    figure "channel_below_[$lane getName]_um" $gap
    expect {$gap >= 0 && $gap <= $channel_limit} "[$lane getName] stacked north of its predecessor with a channel of at most $channel_limit um"
  }
  set previous $box
}
set south_gap [um [expr {[[[lindex $lanes 0] getBBox] yMin] - [$die yMin]}]]
set north_gap [um [expr {[$die yMax] - [[[lindex $lanes end] getBBox] yMax]}]]
figure partition_south_gap_um $south_gap
figure partition_north_gap_um $north_gap
expect {$south_gap <= $channel_limit && $north_gap <= $channel_limit} "partition stack within $channel_limit um of the south and north edges"

# LINE STORE
set rams [instances_of fakeram7_256x256]
expect {[llength $rams] == 10} "ten line store SRAMs ([llength $rams])"
set columns {}
foreach ram $rams {
  dict lappend columns [[$ram getBBox] xMin] $ram
}
set column_x [lsort -integer [dict keys $columns]]
expect {[llength $column_x] == 5} "SRAMs in five columns ([llength $column_x])"

set stack_east [[[lindex $lanes 0] getBBox] xMax]
set logic_column [um [expr {[lindex $column_x 0] - $stack_east}]]
figure logic_column_um $logic_column
expect {$logic_column > 0 && $logic_column <= $channel_limit} "first SRAM column within $channel_limit um east of the partitions"

set orientations {}
set edges {}
foreach x $column_x {
  set members [dict get $columns $x]
  expect {[llength $members] == 2} "column at [um $x] holds two SRAMs"
  set boxes [lsort -integer -index 0 [lmap ram $members {list [[$ram getBBox] yMin] [[$ram getBBox] yMax]}]]
  if {[llength $boxes] == 2} {
    set row_gap [um [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]]
    figure "row_gap_at_[um $x]_um" $row_gap
    expect {$row_gap >= 0 && $row_gap <= $channel_limit} "rows of the column at [um $x] at most $channel_limit um apart"
  }
  set orient [lsort -unique [lmap ram $members {$ram getOrient}]]
  set edge [lsort -unique [lmap ram $members {pin_edge $ram}]]
  expect {[llength $orient] == 1 && [llength $edge] == 1} "column at [um $x] has one orientation ($orient) and one pin edge ($edge)"
  lappend orientations [lindex $orient 0]
  lappend edges [lindex $edge 0]
}
figure sram_orientations $orientations
figure sram_pin_edges $edges
for {set i 1} {$i < [llength $orientations]} {incr i} {
  expect {[lindex $orientations $i] ne [lindex $orientations [expr {$i - 1}]]} "columns [expr {$i - 1}] and $i alternate MY and R0"
}

# Between two columns lies either a spine that both pin edges face, or the two backs.
set ram_width [[[lindex $rams 0] getMaster] getWidth]
for {set i 1} {$i < [llength $column_x]} {incr i} {
  set west_edge [lindex $edges [expr {$i - 1}]]
  set east_edge [lindex $edges $i]
  set gap [um [expr {[lindex $column_x $i] - [lindex $column_x [expr {$i - 1}]] - $ram_width}]]
  if {$west_edge eq "east" && $east_edge eq "west"} {
    figure "spine_[expr {$i - 1}]_${i}_um" $gap
    expect {$gap >= $spine_minimum} "pin edges of columns [expr {$i - 1}] and $i face a spine of at least $spine_minimum um"
  } elseif {$west_edge eq "west" && $east_edge eq "east"} {
    figure "backs_[expr {$i - 1}]_${i}_um" $gap
    expect {$gap >= 0 && $gap <= $channel_limit} "backs of columns [expr {$i - 1}] and $i at most $channel_limit um apart"
  } else {
    expect 0 "columns [expr {$i - 1}] and $i neither share a spine nor meet back to back"
  }
}
expect {[lindex $edges end] eq "east"} "eastmost column faces the reader spine"

# LINK FIFOS
set fifos [instances_of fakeregfile_32x46]
expect {[llength $fifos] == 4} "four link FIFOs ([llength $fifos])"
set store_east [expr {[lindex $column_x end] + $ram_width}]
foreach fifo $fifos {
  expect {[[$fifo getBBox] xMin] > $store_east} "[$fifo getName] in the eastmost spine"
}

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_centre {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

set sides {}
set top_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    expect 0 "$name is placed"
    continue
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
  }
  switch -glob $name {
    frl_data_* { set want west }
    sdi_data_* { set want east }
    default    { set want south }
  }
  dict lappend sides "$want:[pin_side $bterm]" $name
}
dict for {key names} $sides {
  lassign [split $key :] want side
  expect {$want eq $side} "[llength $names] pins meant for the $want edge are on the $side edge"
}
figure highest_pin_layer M$top_layer
expect {$top_layer <= 7} "no pin above M7"

set index 0
foreach lane $lanes {
  set box [$lane getBBox]
  set beside 1
  foreach bterm [$block getBTerms] {
    if {[string match "frl_data_${index}\\\[*" [$bterm getName]]} {
      set y [pin_centre $bterm y]
      set beside [expr {$beside && $y >= [$box yMin] && $y <= [$box yMax]}]
    }
  }
  expect $beside "frl_data_$index pins beside [$lane getName]"
  incr index
}

set width [$die dx]
foreach {name low high} {lane_clk_0 0.0 0.34 lane_clk_3 0.0 0.34 core_clk 0.34 0.66 scan_clk 0.34 0.66 sdi_clk 0.66 1.0} {
  set x [expr {double([pin_centre [$block findBTerm $name] x] - [$die xMin]) / $width}]
  figure "${name}_along_south" [format %.3f $x]
  expect {$x >= $low && $x <= $high} "$name between [expr {$low * 100}]% and [expr {$high * 100}]% of the south edge"
}

# ROUTING LAYERS
# The partition abstract must block M1 to M6, so that only M7 crosses it.
set lane_master [[lindex $lanes 0] getMaster]
set blocked {}
foreach obstruction [$lane_master getObstructions] {
  lappend blocked [[$obstruction getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
figure partition_blocked_layers $blocked
foreach layer {M1 M2 M3 M4 M5 M6} {
  expect {$layer in $blocked} "partition abstract blocks $layer"
}
expect {"M7" ni $blocked} "M7 free over the partitions"

set supply_layers {}
set m6_over_lanes 0
set low_over_lanes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr supply_layers $layer
      if {$layer in {M1 M2 M3 M4 M5 M6}} {
        foreach lane $lanes {
          if {[overlaps $box [$lane getBBox]]} {
            incr low_over_lanes
          }
        }
      }
    }
  }
}
figure supply_layers [lsort [dict keys $supply_layers]]
figure top_supply_wires_below_m7_over_partitions $low_over_lanes
expect {$low_over_lanes == 0} "no top supply wire on M1 to M6 over a partition"
expect {[dict exists $supply_layers M7] && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "M7 straps and the M8/M9 mesh present"

# Reserved M6 bands: the part of each supply triple of the partition that holds neither its VDD nor its VSS pin.
proc supply_rows {master type} {
  set rows {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend rows [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 -unique $rows]
}
set vdd [supply_rows $lane_master POWER]
set vss [supply_rows $lane_master GROUND]
if {[llength $vdd] >= 2 && [llength $vss] >= 1} {
  set triple [expr {[lindex $vdd 1 0] - [lindex $vdd 0 0]}]
  set band [expr {$triple / 3}]
  set taken [lsort -integer [list [expr {([lindex $vdd 0 0] + [lindex $vdd 0 1]) / 2 / $band}] [expr {([lindex $vss 0 0] + [lindex $vss 0 1]) / 2 / $band}]]]
  foreach slot {0 1 2} {
    if {$slot ni $taken} {
      set reserved $slot
    }
  }
  figure partition_band_triple_um [um $triple]
  # A top M6 strap level with a reserved band, west or east of its partition, would run into it. A strap that ends
  # more than a channel's width (10 um) short of the partition, such as a memory's own, does not.
  set reserved_rows {}
  foreach lane $lanes {
    set box [$lane getBBox]
    for {set low [expr {[$box yMin] + $reserved * $band}]} {$low < [$box yMax]} {incr low $triple} {
      lappend reserved_rows [list $low [expr {$low + $band}] [expr {[$box xMin] - 10000}] [expr {[$box xMax] + 10000}]]
    }
  }
  set in_reserved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach row $reserved_rows {
          lassign $row low high west east
          if {[$box yMin] < $high && $low < [$box yMax] && [$box xMin] <= $east && $west <= [$box xMax]} {
            incr in_reserved
          }
        }
      }
    }
  }
  figure top_m6_straps_in_reserved_bands $in_reserved
  expect {$in_reserved == 0} "top M6 straps stay out of the partitions' reserved bands"
  foreach lane [lrange $lanes 1 end] {
    expect {([[$lane getBBox] yMin] - [[[lindex $lanes 0] getBBox] yMin]) % $triple == 0} "[$lane getName] on the band triple of [[lindex $lanes 0] getName]"
  }
} else {
  expect 0 "partition M6 supply pins found"
}

puts "check_floorplan_top: $misses misses"
exit [expr {$misses > 0}]
