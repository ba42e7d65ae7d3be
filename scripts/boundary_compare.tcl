source [file join [file dirname [info script]] checks_common.tcl]

set corner [setting CORNER]
set limit [limit_from_env AGREEMENT_LIMIT_PS 5.0]
set shown [limit_from_env SHOWN_PATHS 5]
set columns {check direction key slack_ps kind boundary_pin startpoint}

proc slack_table {path} {
  global columns
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  if {[lindex $lines 0] ne [join $columns \t]} {
    refuse "$path does not start with the columns $columns"
  }
  set table [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      refuse "$path: a line of [llength $fields] fields: $line"
    }
    lassign $fields check direction key slack kind
    if {$check ni {setup hold} || $direction ni {in out} || ![string is double -strict $slack]} {
      refuse "$path: unreadable line: $line"
    }
    if {[dict exists $table [list $check $direction $key]]} {
      refuse "$path: $check $direction $key twice"
    }
    dict set table [list $check $direction $key] $fields
  }
  if {[dict size $table] == 0} {
    refuse "$path holds no paths"
  }
  return $table
}

set flat [slack_table [input_file FLAT_SLACKS]]
set views [slack_table [input_file VIEW_SLACKS]]

# PAIRS
# An input pin that the top bounds by an exception is listed, not compared, since the flat design times the
# partition's own checks behind it.
set bounded_pins {}
dict for {key fields} $views {
  if {[lindex $fields 4] eq "exception"} {
    lappend bounded_pins [lindex $key 2]
  }
}
set pairs [dict create]
set bounded {}
set only_flat {}
set only_views {}
dict for {key fields} $flat {
  if {[lindex $key 2] in $bounded_pins} {
    set view_slack [expr {[dict exists $views $key] ? [lindex [dict get $views $key] 3] : "none"}]
    lappend bounded [list {*}$key [lindex $fields 3] $view_slack]
    continue
  }
  if {![dict exists $views $key]} {
    lappend only_flat $key
    continue
  }
  dict set pairs $key [list [lindex $fields 3] [lindex [dict get $views $key] 3]]
}
dict for {key fields} $views {
  if {![dict exists $flat $key] && [lindex $key 2] ni $bounded_pins} {
    lappend only_views $key
  }
}
expect "$corner.paths_only_flat" [llength $only_flat] [expr {[llength $only_flat] == 0}] "== 0"
foreach key [lrange $only_flat 0 4] {
  puts "       only flat: $key"
}
expect "$corner.paths_only_views" [llength $only_views] [expr {[llength $only_views] == 0}] "== 0"
foreach key [lrange $only_views 0 4] {
  puts "       only views: $key"
}

# AGREEMENT
foreach check {setup hold} {
  foreach direction {out in} {
    set group {}
    dict for {key values} $pairs {
      lassign $key key_check key_direction name
      if {$key_check eq $check && $key_direction eq $direction} {
        lassign $values flat_slack view_slack
        lappend group [list $name $flat_slack $view_slack [expr {$view_slack - $flat_slack}]]
      }
    }
    set tag "$corner.$check.$direction"
    if {[llength $group] == 0} {
      expect "$tag.pairs" 0 0 "> 0"
      continue
    }
    figure "$tag.pairs" [llength $group]
    set differences [lmap pair $group {lindex $pair 3}]
    figure "$tag.difference_min_ps" [format %.1f [tcl::mathfunc::min {*}$differences]]
    figure "$tag.difference_max_ps" [format %.1f [tcl::mathfunc::max {*}$differences]]
    set widest [tcl::mathfunc::max {*}[lmap difference $differences {expr {abs($difference)}}]]
    expect "$tag.widest_difference_ps" [format %.1f $widest] [expr {$widest <= $limit}] "<= $limit"
    foreach pair [lrange [lsort -real -index 1 $group] 0 [expr {$shown - 1}]] {
      lassign $pair name flat_slack view_slack difference
      puts [format "PATH   %-8s %-26s %10.1f %10.1f %+7.1f  %s" $corner "$check $direction" $flat_slack $view_slack \
        $difference $name]
    }
  }
}
foreach entry $bounded {
  lassign $entry check direction name flat_slack view_slack
  puts [format "BOUND  %-8s %-26s %10.1f %10s          %s" $corner "$check $direction" $flat_slack $view_slack $name]
}
figure "$corner.pins_bounded_at_the_top" [llength $bounded]
finish "boundary_compare $corner"
