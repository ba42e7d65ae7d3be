source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set level [$block getName]
set limit [limit_from_env SLVT_LIMIT_PCT 32.0]

# FLAVOURS
set cells 0
set area 0.0
set flavour_cells [dict create L 0 R 0 SL 0 other 0]
set flavour_area [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  incr cells
  set cell_area [master_area $master]
  set area [expr {$area + $cell_area}]
  dict incr flavour_cells $flavour
  dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $cell_area}]
}
if {$cells == 0} {
  refuse "$level holds no standard cells"
}

figure "$level.standard_cells" $cells
foreach flavour {L R SL other} {
  figure "$level.cells_$flavour" [dict get $flavour_cells $flavour]
  figure "$level.area_pct_$flavour" [format %.2f [expr {100.0 * [dict get $flavour_area $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $flavour_cells SL] / $cells}]
expect "$level.slvt_cells_pct" [format %.2f $share] [expr {$share <= $limit}] "<= $limit"
expect "$level.cells_of_no_flavour" [dict get $flavour_cells other] [expr {[dict get $flavour_cells other] == 0}] "== 0"

finish "vt_share $level"
