proc plan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name is loaded"
  }
  return $master
}

proc plan_instances {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc plan_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc plan_um {value} {
  return [expr {round($value * 1000)}]
}

# Centres of one supply's M6 pins on a master, bottom to top.
proc plan_supply_rows {master type} {
  set rows {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {[llength $rows] < 2} {
    error "[$master getName] has fewer than two $type pins on M6"
  }
  return [lsort -integer -unique $rows]
}

# Positions in database units come from the macro masters, so a resized partition moves
# everything east and north of it.
proc top_plan {} {
  set lane [plan_master frl_lane]
  set ram [plan_master fakeram7_256x256]
  set fifo [plan_master fakeregfile_32x46]
  set lane_width [$lane getWidth]
  set lane_height [$lane getHeight]
  set ram_width [$ram getWidth]
  set ram_height [$ram getHeight]
  set fifo_width [$fifo getWidth]
  set fifo_height [$fifo getHeight]

  # GRIDS
  # M4 and M5 tracks are 0.048 um apart, so macro origins on that grid keep their pins on track;
  # 2.16 um is a whole number of rows and tracks.
  set track 48
  set block_grid 2160
  set margin 2160

  # The partition's M6 supply bands repeat every triple; stacking on whole triples lines the
  # four copies up, so that the top's M6 straps continue their bands and miss the reserved one.
  set vdd_rows [plan_supply_rows $lane POWER]
  set vss_rows [plan_supply_rows $lane GROUND]
  set triple [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]

  # PARTITIONS
  set core_x $margin
  set core_y $margin
  set lane_x [plan_up [expr {$core_x + [plan_um 4.32]}] $track]
  set lane_y [plan_up [expr {$core_y + [plan_um 4.32]}] $track]
  set lane_pitch [plan_up [expr {$lane_height + [plan_um 4.0]}] $triple]
  set lanes {}
  set y $lane_y
  foreach name [plan_instances frl_lane] {
    dict set lanes $name [list $lane_x $y R0]
    incr y $lane_pitch
  }
  set stack_top [expr {$y - $lane_pitch + $lane_height}]
  set core_top [expr {$core_y + [plan_up [expr {$stack_top + [plan_um 4.32] - $core_y}] $block_grid]}]

  # LINE STORE
  # Five columns, MY first: each pin edge faces a spine, and the backs of columns 1-2 and 3-4 meet.
  set front_width [plan_um 10.0]
  set spine_width [plan_um 14.0]
  set back_gap $block_grid
  set row_gap $block_grid
  set store_height [expr {2 * $ram_height + $row_gap}]
  set store_y [plan_up [expr {($core_y + $core_top - $store_height) / 2}] $track]
  set column_x [plan_up [expr {$lane_x + $lane_width + $front_width - [plan_um 0.5]}] $track]
  set rams {}
  set names [plan_instances fakeram7_256x256]
  for {set column 0} {$column < 5} {incr column} {
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    foreach level {0 1} {
      set name [lindex $names [expr {2 * $column + $level}]]
      set y [plan_up [expr {$store_y + $level * ($ram_height + $row_gap)}] $track]
      dict set rams $name [list $column_x $y $orient]
    }
    set store_east [expr {$column_x + $ram_width}]
    set gap [expr {$column % 2 == 0 ? $spine_width : $back_gap}]
    set column_x [plan_up [expr {$store_east + $gap}] $track]
  }

  # LINK FIFOS AND FORMATTERS
  # One FIFO a link in the eastmost spine, pins west towards its reader, in the link's quarter of the east edge.
  set reader_width [plan_um 12.0]
  set formatter_width [plan_um 14.0]
  set fifo_x [plan_up [expr {$store_east + $reader_width}] $track]
  set core_east [expr {$core_x + [plan_up [expr {$fifo_x + $fifo_width + $formatter_width - $core_x}] $block_grid]}]
  set quarter [expr {($core_top - $core_y) / 4}]
  set fifos {}
  set link 0
  foreach name [plan_instances fakeregfile_32x46] {
    set y [plan_up [expr {$core_y + $link * $quarter + ($quarter - $fifo_height) / 2}] $track]
    dict set fifos $name [list $fifo_x $y R0]
    incr link
  }

  return [dict create \
    die [list 0 0 [expr {$core_east + $margin}] [expr {$core_top + $margin}]] \
    core [list $core_x $core_y $core_east $core_top] \
    lanes $lanes rams $rams fifos $fifos \
    lane_east [expr {$lane_x + $lane_width}] store_east $store_east \
    m6_vdd [expr {$lane_y + [lindex $vdd_rows 0]}] m6_vss [expr {$lane_y + [lindex $vss_rows 0]}] \
    m6_pitch $triple]
}
