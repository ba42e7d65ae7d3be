set misses 0

proc figure {name value} {
  puts [format "FIGURE %-48s %s" $name $value]
}

proc expect {name value pass limit} {
  global misses
  puts [format "CHECK  %-48s %-12s %-12s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr misses
  }
}

# A check that cannot run fails, with its own exit code.
proc refuse {message} {
  puts "ERROR  $message"
  exit 2
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
  if {![file exists $::env($name)]} {
    refuse "$name: no file $::env($name)"
  }
  return $::env($name)
}

# A reader's error is an input that cannot be used, not a missed figure.
proc read_or_refuse {args} {
  if {[catch {uplevel 1 $args} message]} {
    refuse "$args: $message"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
  return $::env($name)
}

proc finish {script} {
  global misses
  puts "$script: $misses misses"
  exit [expr {$misses > 0}]
}

proc limit_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc loaded_block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    refuse "no database loaded; give it with -db"
  }
  return $block
}

# CELL CLASSES
# Fill and decap cells are the platform's FILL_CELLS; taps are TAPCELL.
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![is_fill $master] && ![is_tap $master]}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc um2 {dbu_area} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$dbu_area / double($dbu) / $dbu}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
