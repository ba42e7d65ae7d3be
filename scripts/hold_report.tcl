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
    if {[regexp {^CHECK\s+(\S+)\s+\S+\s+(.*\S)\s+(PASS|FAIL)$} $line -> name limit]} {
      dict set values $name.limit $limit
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

# HAND-OFF REPORTS
# With REPORT_DIR, one report for each source, mode and corner in one form: each level's sign-off run, from its
# endpoint slacks and its worst paths, and the flat run. Each carries both levels' hold buffers.
if {![info exists ::env(REPORT_DIR)] || $::env(REPORT_DIR) eq ""} {
  exit 0
}
foreach name {RUN SIGNOFF_DIRS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
}
set report_dir $::env(REPORT_DIR)
set run $::env(RUN)
set signoff_dirs [dict create]
foreach entry $::env(SIGNOFF_DIRS) {
  lassign [split $entry =] level dir
  if {$level ni $levels || $dir eq ""} {
    refuse "SIGNOFF_DIRS entry $entry is not LEVEL=FOLDER"
  }
  dict set signoff_dirs $level $dir
}
foreach level $levels {
  if {![dict exists $signoff_dirs $level]} {
    refuse "SIGNOFF_DIRS names no sign-off run of $level"
  }
}
file mkdir $report_dir

set bin_edges {-50 -20 -10 0 10 20 50 100 200}

proc bin_labels {} {
  global bin_edges
  set labels [list "below [lindex $bin_edges 0]"]
  for {set index 1} {$index < [llength $bin_edges]} {incr index} {
    lappend labels "[lindex $bin_edges $index-1] to [lindex $bin_edges $index]"
  }
  lappend labels "[lindex $bin_edges end] and above"
  return $labels
}

proc bin_counts {slacks} {
  global bin_edges
  set counts [lrepeat [expr {[llength $bin_edges] + 1}] 0]
  foreach slack $slacks {
    set bin 0
    while {$bin < [llength $bin_edges] && $slack >= [lindex $bin_edges $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}

proc summary {slacks} {
  if {[llength $slacks] == 0} {
    return [list 0 0 none 0.0]
  }
  set violating 0
  set tns 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr violating
      set tns [expr {$tns + $slack}]
    }
  }
  return [list [llength $slacks] $violating [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f $tns]]
}

# Endpoint hold slacks in ps and the worst as the run states it, from a sign-off run's timing facts.
proc signoff_slacks {dir mode corner} {
  set text [read_text [file join $dir timing $mode $corner sta.tsv]]
  set slacks {}
  set worst ""
  foreach line [split $text "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
      lappend slacks [expr {1000.0 * [lindex $fields 4]}]
    } elseif {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "min"} {
      set worst [expr {1000.0 * [lindex $fields 2]}]
    }
  }
  if {[llength $slacks] == 0 || $worst eq ""} {
    refuse "[file join $dir timing $mode $corner sta.tsv] lists no hold slack"
  }
  if {abs([tcl::mathfunc::min {*}$slacks] - $worst) > 0.05} {
    refuse "[file join $dir timing $mode $corner sta.tsv]: worst hold [format %.1f $worst] ps, endpoints from [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
  }
  return $slacks
}

proc flat_slacks {mode corner} {
  global flat_dir levels
  set text [read_text [file join $flat_dir $mode.$corner.hold.slacks]]
  set slacks [dict create]
  foreach level $levels {
    dict set slacks $level {}
  }
  foreach line [split $text "\n"] {
    if {[llength $line] == 3} {
      lassign $line level slack
      dict lappend slacks $level $slack
    }
  }
  if {[llength [concat {*}[dict values $slacks]]] == 0} {
    refuse "[file join $flat_dir $mode.$corner.hold.slacks] lists no endpoint"
  }
  return $slacks
}

proc without_warnings {text} {
  return [join [lsearch -all -inline -not -regexp [split $text "\n"] {^(\[WARNING|Warning)}] "\n"]
}

# Columns are {label slacks}; every report shows both levels' hold buffers.
proc write_report {path title source columns paths} {
  global run buffers levels
  set lines [list "Hold, $title" "Run $run, $source. Slacks in ps." ""]
  set header [format "%-16s" ""]
  foreach column $columns {
    append header [format " %12s" [lindex $column 0]]
  }
  lappend lines $header
  set summaries [lmap column $columns {summary [lindex $column 1]}]
  foreach label {endpoints violating wns tns} index {0 1 2 3} {
    set line [format "%-16s" $label]
    foreach figures $summaries {
      append line [format " %12s" [lindex $figures $index]]
    }
    lappend lines $line
  }
  lappend lines "" "[format %-16s {slack histogram}]"
  set counts [lmap column $columns {bin_counts [lindex $column 1]}]
  set index 0
  foreach label [bin_labels] {
    set line [format "%-16s" $label]
    foreach column_counts $counts {
      append line [format " %12s" [lindex $column_counts $index]]
    }
    lappend lines $line
    incr index
  }
  lappend lines "" [format "%-11s %8s %12s %12s %8s %8s" level buffers "area um2" "cells um2" "share %" "limit"]
  foreach level $levels {
    set values [dict get $buffers $level]
    lappend lines [format "%-11s %8s %12s %12s %8s %8s" $level [value $values $level.hold_buffers] \
      [value $values $level.hold_buffer_area_um2] [value $values $level.standard_cell_area_um2] \
      [value $values $level.hold_buffer_area_pct] [value $values $level.hold_buffer_area_pct.limit]]
  }
  lappend lines "Hold buffers are counted by name in each level's final database; the flow repairs both corners in"
  lappend lines "one run, so no buffer belongs to one corner." "" "Worst paths" "" [without_warnings $paths]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

foreach mode $modes {
  foreach corner $::env(CORNERS) {
    foreach level $levels {
      set dir [dict get $signoff_dirs $level]
      set slacks [signoff_slacks $dir $mode $corner]
      set paths [read_text [file join $dir timing $mode $corner hold.rpt]]
      write_report [file join $report_dir $level.$mode.$corner.rpt] "$level, $mode, $corner" \
        "sign-off of $level alone ($dir)" [list [list $level $slacks]] $paths
      puts "hold_report $level $mode $corner: [summary $slacks]"
    }

    set slacks [flat_slacks $mode $corner]
    set columns [lmap level $levels {list $level [dict get $slacks $level]}]
    lappend columns [list all [concat {*}[dict values $slacks]]]
    set paths [read_text [file join $flat_dir $mode.$corner.hold.rpt]]
    write_report [file join $report_dir flat.$mode.$corner.rpt] "flat across the hierarchy, $mode, $corner" \
      "flat run of both levels, the partition's endpoints in its four copies ($flat_dir)" $columns $paths
    puts "hold_report flat $mode $corner: [summary [lindex $columns end 1]]"
  }
}
