source $::env(SCRIPTS_DIR)/util.tcl

set view $::env(VIEW_FILE)
set stage [scan [file tail $::env(VIEW_ODB)] %d]
# A view is written under a scratch name and renamed once complete, so that a failed run leaves no view behind.
set scratch $view.partial

if {[file extension $view] eq ".lef"} {
  # ABSTRACT
  # The bloated abstract covers all of M6 with one rectangle. That obstruction is redrawn band by band, the
  # reserved bands as the floorplan drew them, so that the top sees where the chip's tracks run.
  read_db $::env(VIEW_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $scratch

  # M6 bands, bottom to top
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend reserved [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $reserved]} {
    error "[$block getName] has no reserved M6 band"
  }
  set rows {}
  set low [$die yMin]
  foreach band [lsort -integer -index 0 $reserved] {
    lassign $band band_low band_high
    if {$band_low > $low} {
      lappend rows [list $low $band_low]
    }
    lappend rows $band
    set low $band_high
  }
  if {$low < [$die yMax]} {
    lappend rows [list $low [$die yMax]]
  }
  set rects [lmap row $rows {
    format "     RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [lindex $row 0] [$die xMax] [lindex $row 1]] {ord::dbu_to_microns $value}]
  }]

  # Splice into the abstract
  set file [open $scratch]
  set lines [split [read -nonewline $file] \n]
  close $file
  set obstruction [lsearch -exact $lines "  OBS"]
  set m6 [lsearch -exact -start $obstruction $lines "    LAYER M6 ;"]
  if {$obstruction < 0 || $m6 < 0 || ![string match "*RECT*" [lindex $lines $m6+1]] || [string match "*RECT*" [lindex $lines $m6+2]]} {
    error "$scratch has no single M6 obstruction to redraw"
  }
  set file [open $scratch w]
  puts $file [join [lreplace $lines $m6+1 $m6+1 {*}$rects] \n]
  close $file
  puts "M6 obstruction drawn as [llength $rows] bands, [llength $reserved] of them reserved"
} else {
  # TIMING VIEW
  # write_timing_model puts the clock port's driving cell into every arc, so the view is timed from a copy of the
  # SDC without set_driving_cell. One corner is loaded, since with several the fast view gets the slow clock to output.
  if {[llength $::env(CORNERS)] != 1} {
    error "a timing view needs one corner, not $::env(CORNERS)"
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEW_ODB)

  # SDC copy without the driving cell
  set file [open $::env(VIEW_SDC)]
  set text [read $file]
  close $file
  set commands {}
  set command {}
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {![regexp {^\s*set_driving_cell\s} $command]} {
        append commands $command
      }
      set command {}
    }
  }
  set copy [file join $::env(OBJECTS_DIR) [file rootname [file tail $view]].sdc]
  set file [open $copy w]
  puts -nonewline $file $commands
  close $file

  # Once the tree is built, the SDC's port budgets refer to the propagated clock arrival.
  if {$stage >= 4} {
    set ::clock_tree_built 1
  }
  read_sdc $copy
  # Parasitics and clocks
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics [file rootname $::env(VIEW_ODB)].spef
  if {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    estimate_parasitics -placement
  }
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }

  write_timing_model -scene $::env(CORNERS) -library_name [file rootname [file tail $view]] -cell_name frl_lane $scratch
}

file rename -force $scratch $view
