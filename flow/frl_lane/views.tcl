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
  # write_timing_model counts the clock port's driving cell into every arc, so the view is timed from a copy of the
  # SDC without set_driving_cell. One corner is loaded, since with several the fast view gets the slow clock to output.
  if {[llength $::env(CORNERS)] != 1} {
    error "a timing view needs one corner, not $::env(CORNERS)"
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEW_ODB)

  # SDC copy without driving cell, port delays and port loads
  # The model sets port delays and loads aside in any case. Without them the measurements below see what it sees.
  set file [open $::env(VIEW_SDC)]
  set text [read $file]
  close $file
  set commands {}
  set command {}
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s} $command]} {
        append commands $command
      }
      set command {}
    }
  }
  set name [file rootname [file tail $view]]
  set copy [file join $::env(OBJECTS_DIR) $name.sdc]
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

  # MODEL AT EACH SLEW
  # The top's trees reach our clock pins with 20 to 500 ps of slew, and its nets our core-side inputs with 40 to
  # 180 ps. At FF our first clock buffer is 25 ps later at 400 ps than at none. The model is written for each pair of
  # clock and data slews below, and the view's clock arcs become tables over the clock pin's slew, its checks tables
  # over both.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_ports [get_ports [lsort -unique $clock_ports]]
  set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in [lmap clock_port $clock_ports {get_full_name $clock_port}]} continue
    set port
  }]
  set clock_slews {0 25 50 100 200 400 800}
  set data_slews {0 25 50 100 200 400}
  set nominal_slew 50
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      write_timing_model -scene $::env(CORNERS) -library_name $name -cell_name frl_lane \
        [file join $::env(OBJECTS_DIR) $name.slew_${clock_slew}_$data_slew.lib]
    }
  }

  # Tables of a written model, by pin, related pin, timing type and table
  proc model_tables {path} {
    set tables [dict create]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set related ""
    set type ""
    set table ""
    set index ""
    foreach line $lines {
      if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
        continue
      }
      regexp {^\s*related_pin : "(.+)";$} $line -> related
      regexp {^\s*timing_type : (\S+);$} $line -> type
      if {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table]} {
        set index ""
        continue
      }
      regexp {^\s*index_1\("(.*)"\);$} $line -> index
      if {[regexp {^\s*values\("(.*)"\);$} $line -> values]} {
        set key [list $pin $related $type $table]
        if {[dict exists $tables $key]} {
          error "$path has two $table tables of $type from $related to $pin"
        }
        dict set tables $key [list $index [lmap value [split $values ,] {string trim $value}]]
      }
    }
    return $tables
  }

  set models [dict create]
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      dict set models "$clock_slew $data_slew" \
        [model_tables [file join $::env(OBJECTS_DIR) $name.slew_${clock_slew}_$data_slew.lib]]
    }
  }
  set nominal [dict get $models "$nominal_slew $nominal_slew"]

  # CHECK VALUES WITH DERATES
  # The model sets the derates aside, and the top derates no check, so the setup and hold values at our inputs would
  # lose the 5% on our own clock and data paths. Each is measured here with the derates at the nominal slew, and its
  # difference to the model's value there is added at every slew.
  set_input_transition $nominal_slew $clock_ports
  set_input_transition $nominal_slew $data_inputs
  set margins [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    set checked {}
    foreach port $data_inputs {
      foreach type {setup_rising hold_rising} {
        if {[dict exists $nominal [list [get_full_name $port] $clock_pin $type rise_constraint]]} {
          lappend checked $port
          break
        }
      }
    }
    if {![llength $checked]} {
      continue
    }
    set_input_delay 0 -clock $clock $checked
    foreach port $checked {
      foreach data_edge {rise fall} {
        set ends [find_timing_paths -${data_edge}_from $port -path_delay min_max -group_path_count 10000000 \
          -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check] || [get_name [$end target_clk]] ne $clock_name
              || [[$end target_clk_edge] transition] ne "^"} {
            continue
          }
          if {[$end min_max] eq "max"} {
            set type setup_rising
            set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          } else {
            set type hold_rising
            set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          }
          set key [list [get_full_name $port] $clock_pin $type ${data_edge}_constraint]
          set margin [sta::time_sta_ui $margin]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
    unset_input_delay -clock $clock $checked
  }

  # EARLY OUTPUT ARCS
  # The model keeps only the latest arrival at an output, which the top then also takes for the earliest. Each
  # clock-to-output arc gets a twin shorter by our spread between the earliest and latest arrival at that output,
  # measured without derates, since the top derates both arcs itself.
  unset_timing_derate
  # The path iterator reads stored arrivals only, and an output without a delay is no endpoint, so a whole search
  # runs first.
  sta::worst_slack_cmd max
  set spreads [dict create]
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals [dict create]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](min|max) (\S+) \^ } [$path tag] -> path_side clock_name]} {
            continue
          }
          set key [list $clock_name $edge $path_side]
          set arrival [$path arrival]
          if {[dict exists $arrivals $key]} {
            set arrival [tcl::mathfunc::$path_side $arrival [dict get $arrivals $key]]
          }
          dict set arrivals $key $arrival
        }
        $paths finish
      }
    }
    dict for {key arrival} $arrivals {
      lassign $key clock_name edge path_side
      if {$path_side eq "min" && [dict exists $arrivals [list $clock_name $edge max]]} {
        set clock_pin [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
        dict set spreads [list [get_full_name $port] $clock_pin cell_$edge] \
          [sta::time_sta_ui [expr {$arrival - [dict get $arrivals [list $clock_name $edge max]]}]]
      }
    }
  }

  # VIEW
  # The model at the nominal slews, with each clock arc's tables written over the clock pin's slew, each check's
  # over both slews, and each clock-to-output arc followed by its early twin.
  set clock_index [join [lmap slew $clock_slews {format %.5f $slew}] ", "]
  set data_index [join [lmap slew $data_slews {format %.5f $slew}] ", "]
  set file [open [file join $::env(OBJECTS_DIR) $name.slew_${nominal_slew}_$nominal_slew.lib]]
  set lines [split [read -nonewline $file] \n]
  close $file
  set output {}
  set group {}
  set depth 0
  set templates [dict create]
  set corrected 0
  set uncorrected 0
  set twins 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
      lappend output $line
      continue
    }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set group [list $line]
      set depth 1
      set related ""
      set type ""
      continue
    }
    if {$depth == 0} {
      if {[regexp {^  cell \(} $line]} {
        set cell_line [llength $output]
      }
      lappend output $line
      continue
    }
    regexp {^\s*related_pin : "(.+)";$} $line -> related
    regexp {^\s*timing_type : (\S+);$} $line -> type
    if {[regexp {^(\s*)(\w+)\((\w+)\) \{$} $line -> indent table template]} {
      set key [list $pin $related $type $table]
      set loads [lindex [dict get $nominal $key] 0]
      dict for {slews model} $models {
        if {[lindex [dict get $model $key] 0] ne $loads} {
          error "the $table table from $related to $pin has other loads at slews of $slews"
        }
      }
      if {$type in {setup_rising hold_rising}} {
        set correction 0.0
        if {[dict exists $margins $key]} {
          set correction [expr {[dict get $margins $key] - [lindex [dict get $nominal $key] 1 0]}]
          incr corrected
        } else {
          incr uncorrected
        }
        set rows [lmap clock_slew $clock_slews {
          lmap data_slew $data_slews {
            expr {[lindex [dict get $models "$clock_slew $data_slew" $key] 1 0] + $correction}
          }
        }]
        set template clock_data_slews
        set variables {related_pin_transition constrained_pin_transition}
        set second_index $data_index
      } elseif {$loads eq ""} {
        set rows [list [lmap clock_slew $clock_slews {
          lindex [dict get $models "$clock_slew $nominal_slew" $key] 1 0
        }]]
        set template clock_slew
        set variables input_net_transition
        set second_index ""
      } else {
        set rows [lmap clock_slew $clock_slews {lindex [dict get $models "$clock_slew $nominal_slew" $key] 1}]
        set template ${template}_clock_slew
        set variables {input_net_transition total_output_net_capacitance}
        set second_index $loads
      }
      if {[dict exists $templates $template] && [dict get $templates $template] ne [list $variables $second_index]} {
        error "template $template is used with two indexes"
      }
      dict set templates $template [list $variables $second_index]
      set values [join [lmap row $rows {format {"%s"} [join [lmap value $row {format %.5f $value}] ", "]}] ", "]
      lappend group "$indent$table\($template) \{" "$indent  index_1(\"$clock_index\");"
      if {$second_index ne ""} {
        lappend group "$indent  index_2(\"$second_index\");"
      }
      lappend group "$indent  values($values);" "$indent\}"
      set skip 1
      continue
    }
    if {[info exists skip]} {
      if {[regexp {^\s*\}$} $line]} {
        unset skip
      }
      continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth > 0} {
      continue
    }
    lappend output {*}$group
    if {$type eq "rising_edge"} {
      foreach edge {rise fall} {
        if {![dict exists $spreads [list $pin $related cell_$edge]]} {
          error "no early arrival at $pin from $related"
        }
      }
      set table ""
      foreach line $group {
        # The reader keeps one of two arcs alike in pins, role and conditions, so the twin carries an SDF
        # condition of its own, which timing does not read.
        if {[regexp {^(\s*)timing_type : rising_edge;$} $line -> indent]} {
          lappend output $line "${indent}sdf_cond : \"early\";"
          continue
        }
        regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
        if {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\((.*)\);$} $line -> indent rows]} {
          set spread [dict get $spreads [list $pin $related $table]]
          set rows [lmap row [regexp -all -inline {"[^"]*"} $rows] {
            set values [lmap value [split [string trim $row \"] ,] {format %.5f [expr {$value + $spread}]}]
            format {"%s"} [join $values ", "]
          }]
          set line "${indent}values([join $rows {, }]);"
        }
        lappend output $line
      }
      incr twins
    }
  }

  # Templates ahead of the cell
  set definitions {}
  dict for {template value} $templates {
    lassign $value variables second_index
    lappend definitions "  lu_table_template($template) \{" "    variable_1 : [lindex $variables 0];"
    if {$second_index ne ""} {
      lappend definitions "    variable_2 : [lindex $variables 1];"
    }
    lappend definitions "    index_1(\"$clock_index\");"
    if {$second_index ne ""} {
      lappend definitions "    index_2(\"$second_index\");"
    }
    lappend definitions "  \}"
  }
  set output [linsert $output $cell_line {*}$definitions]
  set file [open $scratch w]
  puts $file [join $output \n]
  close $file
  puts "view over clock slews of $clock_slews ps and data slews of $data_slews ps: $twins early output arcs,\
    $corrected check tables with derates, $uncorrected without a measured path"
}

file rename -force $scratch $view
