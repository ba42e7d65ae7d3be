source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set level [$block getName]
switch $level {
  frl_lane   { set default_limit 8.0 }
  bowral_fsc { set default_limit 10.0 }
  default    { refuse "unknown level $level" }
}
set limit [limit_from_env HOLD_BUFFER_LIMIT_PCT $default_limit]

# repair_timing -hold names each buffer it inserts hold<N>, at every stage that repairs hold, the ECO's included; the
# ECO's own delay cells at single pins are eco_hold_<N>.
set pattern {^(hold|eco_hold_)[0-9]+$}

# AREAS
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  refuse "$level holds no standard cells"
}

# FLOW LOGS
# RSZ-0032 counts only the last pass of a repair, so the logs are no count; but finding no buffer by name where
# they report some means the names have changed.
set inserted ""
if {[info exists ::env(HOLD_LOGS)]} {
  set inserted 0
  # A stage still running writes a .tmp.log, which belongs to no finished database.
  set logs [lsearch -all -inline -not [lsort [glob -nocomplain {*}$::env(HOLD_LOGS)]] *.tmp.log]
  foreach log $logs {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {RSZ-0032\]\s+Inserted\s+([0-9]+)\s+hold buffers} $line -> count]} {
        incr inserted $count
        figure "$level.hold_buffers_reported.[file rootname [file tail $log]]" $count
      }
    }
    close $file
  }
  if {[llength $logs] == 0} {
    refuse "no flow log matches HOLD_LOGS ($::env(HOLD_LOGS))"
  }
  if {$inserted > 0 && $hold_count == 0} {
    refuse "the logs report $inserted hold buffers inserted, but no instance matches $pattern"
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
figure "$level.standard_cell_area_um2" [format %.2f [um2 $cell_area]]
figure "$level.hold_buffers" $hold_count
if {$inserted ne ""} {
  figure "$level.hold_buffers_reported_by_logs" $inserted
}
dict for {master count} $hold_masters {
  figure "$level.hold_buffers.$master" $count
}
figure "$level.hold_buffer_area_um2" [format %.2f [um2 $hold_area]]
expect "$level.hold_buffer_area_pct" [format %.2f $share] [expr {$share <= $limit}] "<= $limit"

finish "hold_buffers $level"
