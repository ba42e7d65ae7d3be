source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set level [$block getName]

# The placement check's target: 50% with 1% tolerance, standard cells and macros over the core, taps included.
set target [limit_from_env UTILIZATION_TARGET_PCT 50.0]
set tolerance [limit_from_env UTILIZATION_TOLERANCE_PCT 1.0]

# AREAS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_fill $master]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[is_tap $master]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area == 0 || $cell_area == 0} {
  refuse "$level has no core or no standard cells"
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
figure "$level.core_area_um2" [format %.2f [um2 $core_area]]
figure "$level.standard_cell_area_um2" [format %.2f [um2 $cell_area]]
figure "$level.tap_area_um2" [format %.2f [um2 $tap_area]]
figure "$level.macro_area_um2" [format %.2f [um2 $macro_area]]
figure "$level.fill_and_decap_area_um2" [format %.2f [um2 $fill_area]]
if {$level eq "frl_lane"} {
  expect "$level.utilization_pct" [format %.2f $utilization] \
    [expr {$utilization <= $target + $tolerance}] "<= [expr {$target + $tolerance}]"
} else {
  figure "$level.utilization_pct" [format %.2f $utilization]
}

finish "utilization $level"
