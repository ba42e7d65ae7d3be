# FLIP-CHIP BUMPS
# Each rail has a bump every 50 um, the two rails offset by half a pitch. A bump's 16 um pad
# lands on the rail's nearest M9 strap, fed at three points along it; the list is written for
# the sign-off power sources.
proc bump_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

proc bump_points {net_name offset} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu 50.0]
  set reach [ord::microns_to_dbu 6.0]
  set straps [bump_straps $net_name]
  set points {}
  for {set y [expr {[$core yMin] + $offset}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
      set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $x)}] {*}$strap}]] 0]
      lassign $nearest distance strap_x low high
      foreach step {-1 0 1} {
        set point_y [expr {min(max($y + $step * $reach, $low), $high)}]
        lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $point_y]]
      }
    }
  }
  return $points
}

set half [ord::microns_to_dbu 25.0]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "sources.VDD = \[[join [bump_points VDD $half] {, }]\]"
puts $sources "sources.VSS = \[[join [bump_points VSS [expr {2 * $half}]] {, }]\]"
close $sources
