proc refuse {message} {
  puts "ERROR  $message"
  exit 2
}

foreach name {FLAT_DIR HOLD_DIR CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
}
set flat_dir $::env(FLAT_DIR)
set hold_dir $::env(HOLD_DIR)
set modes {func shift}
set levels {frl_lane bowral_fsc}

proc read_text {path} {
  if {![file exists $path]} {
    refuse "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# FIGURE lines of a log as a dict, refused unless the script ran to its last line.
proc figures {path finished} {
  set text [read_text $path]
  if {![regexp -line "^$finished: \[0-9\]+ misses$" $text]} {
    refuse "$path did not run to the end"
  }
  set values [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(FIGURE|CHECK)\s+(\S+)\s+(\S+)} $line -> kind name value]} {
      dict set values $name $value
    }
  }
  return $values
}

proc value {values name} {
  if {![dict exists $values $name]} {
    refuse "no figure $name"
  }
  return [dict get $values $name]
}

# The part of a path report that follows the given heading, up to the next heading.
proc section {text heading} {
  set lines {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "# *" $line]} {
      set inside [expr {$line eq $heading}]
    }
    if {$inside && ![string match "Warning *" $line]} {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}

# HOLD BUFFERS
set buffers [dict create]
foreach level $levels {
  dict set buffers $level [figures [file join $hold_dir buffers.$level.log] "hold_buffers $level"]
}

# ONE REPORT A CORNER
foreach corner $::env(CORNERS) {
  set lines {}
  lappend lines "Hold at $corner, flat, both modes"
  lappend lines ""
  lappend lines [format "%-6s %-11s %10s %12s %10s  %s" mode level "wns ps" "tns ps" violating "worst endpoint"]
  set paths {}
  foreach mode $modes {
    set values [figures [file join $flat_dir timing.$mode.$corner.log] "flat_timing $mode $corner"]
    set report [read_text [file join $flat_dir $mode.$corner.hold.rpt]]
    foreach level $levels {
      set prefix "$mode.$corner.$level"
      lappend lines [format "%-6s %-11s %10s %12s %10s  %s" $mode $level \
        [value $values $prefix.hold_wns_ps] [value $values $prefix.hold_tns_ps] \
        [value $values $prefix.hold_violating_endpoints] [value $values $prefix.hold_worst_endpoint]]
      set excerpt [section $report "# $mode $corner hold: worst endpoint in $level"]
      if {$excerpt ne ""} {
        lappend paths "" $excerpt
      }
    }
    lappend lines [format "%-6s %-11s %10s %12s %10s" $mode all \
      [value $values $mode.$corner.hold_wns_ps] [value $values $mode.$corner.hold_tns_ps] \
      [value $values $mode.$corner.hold_violating_endpoints]]
  }
  lappend lines ""
  lappend lines [format "%-11s %8s %12s %12s %8s" level buffers "area um2" "cells um2" "share %"]
  foreach level $levels {
    set values [dict get $buffers $level]
    lappend lines [format "%-11s %8s %12s %12s %8s" $level [value $values $level.hold_buffers] \
      [value $values $level.hold_buffer_area_um2] [value $values $level.standard_cell_area_um2] \
      [value $values $level.hold_buffer_area_pct]]
  }
  lappend lines "Hold buffers are counted by name in the final databases; the flow repairs both corners in one"
  lappend lines "run, so no buffer belongs to one corner."

  set path [file join $hold_dir hold.$corner.rpt]
  set file [open $path w]
  puts $file [join [concat $lines $paths] "\n"]
  close $file
  puts [join $lines "\n"]
  puts "hold_report $corner: $path"
  puts ""
}
