source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set level [$block getName]
if {$level ne "bowral_fsc"} {
  refuse "channels are measured at the top, not in $level"
}
set limit [limit_from_env CHANNEL_LIMIT_UM 10.0]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# West or east: the side of a macro that holds its signal pins.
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

# Top standard cells whose centre lies in a channel: the logic the channel carries.
set cell_centres {}
foreach inst [$block getInsts] {
  if {[is_standard_cell [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend cell_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

proc cells_within {x0 y0 x1 y1} {
  global cell_centres
  set count 0
  foreach {x y} $cell_centres {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
    }
  }
  return $count
}

set channels {}
proc channel {name width x0 y0 x1 y1} {
  global channels
  lappend channels [list $name $width [cells_within $x0 $y0 $x1 $y1]]
}

set core [$block getCoreArea]

# PARTITIONS
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [instances_of frl_lane]]
if {[llength $lanes] != 4} {
  refuse "[llength $lanes] frl_lane partitions found, four expected"
}
set stack_west [[[lindex $lanes 0] getBBox] xMin]
set stack_east [[[lindex $lanes 0] getBBox] xMax]
foreach lane $lanes {
  set box [$lane getBBox]
  set stack_west [expr {min($stack_west, [$box xMin])}]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  channel "west_of_[$lane getName]" [expr {[$box xMin] - [$core xMin]}] [$core xMin] [$box yMin] [$box xMin] [$box yMax]
}
set first [[lindex $lanes 0] getBBox]
set last [[lindex $lanes end] getBBox]
channel "south_of_[[lindex $lanes 0] getName]" [expr {[$first yMin] - [$core yMin]}] \
  [$first xMin] [$core yMin] [$first xMax] [$first yMin]
channel "north_of_[[lindex $lanes end] getName]" [expr {[$core yMax] - [$last yMax]}] \
  [$last xMin] [$last yMax] [$last xMax] [$core yMax]
for {set i 1} {$i < [llength $lanes]} {incr i} {
  set below [[lindex $lanes [expr {$i - 1}]] getBBox]
  set above [[lindex $lanes $i] getBBox]
  channel "[[lindex $lanes [expr {$i - 1}]] getName]_[[lindex $lanes $i] getName]" \
    [expr {[$above yMin] - [$below yMax]}] [$below xMin] [$below yMax] [$below xMax] [$above yMin]
}

# LINE STORE
set rams [instances_of fakeram7_256x256]
if {[llength $rams] != 10} {
  refuse "[llength $rams] line store SRAMs found, ten expected"
}
set columns [dict create]
foreach ram $rams {
  dict lappend columns [[$ram getBBox] xMin] $ram
}
set column_x [lsort -integer [dict keys $columns]]

# The logic column between the partitions and the first SRAM column holds the front units.
set store_low [$core yMax]
set store_high [$core yMin]
foreach ram $rams {
  set store_low [expr {min($store_low, [[$ram getBBox] yMin])}]
  set store_high [expr {max($store_high, [[$ram getBBox] yMax])}]
}
channel logic_column [expr {[lindex $column_x 0] - $stack_east}] $stack_east $store_low [lindex $column_x 0] $store_high

for {set i 0} {$i < [llength $column_x]} {incr i} {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns [lindex $column_x $i]]]
  for {set j 1} {$j < [llength $members]} {incr j} {
    set below [[lindex $members [expr {$j - 1}]] getBBox]
    set above [[lindex $members $j] getBBox]
    channel "rows_of_column_$i" [expr {[$above yMin] - [$below yMax]}] [$below xMin] [$below yMax] [$below xMax] [$above yMin]
  }
  if {$i == 0} {
    continue
  }
  # Two columns meet either back to back, which is a channel, or pin edge to pin edge across a logic spine.
  set west_column [dict get $columns [lindex $column_x [expr {$i - 1}]]]
  set east_column [dict get $columns [lindex $column_x $i]]
  set west_box [[lindex $west_column 0] getBBox]
  set east_box [[lindex $east_column 0] getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  set west_edge [pin_edge [lindex $west_column 0]]
  set east_edge [pin_edge [lindex $east_column 0]]
  if {$west_edge eq "west" && $east_edge eq "east"} {
    channel "backs_of_columns_[expr {$i - 1}]_$i" $gap [$west_box xMax] $store_low [$east_box xMin] $store_high
  } else {
    figure "spine_[expr {$i - 1}]_${i}_um" [format %.3f [um $gap]]
  }
}

# WIDTHS
set widest ""
set widest_width -1
foreach entry $channels {
  lassign $entry name width cells
  figure "channel.$name.top_cells" $cells
  expect "channel.${name}_um" [format %.3f [um $width]] [expr {$width >= 0 && [um $width] <= $limit}] "<= $limit"
  if {$width > $widest_width} {
    set widest $name
    set widest_width $width
  }
}
figure channel_count [llength $channels]
figure widest_channel $widest
expect widest_channel_um [format %.3f [um $widest_width]] [expr {[um $widest_width] <= $limit}] "<= $limit"

finish "channels $level"
