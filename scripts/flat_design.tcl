source [file join [file dirname [info script]] checks_common.tcl]

set mode [setting MODE]
set corner [setting CORNER]

# LIBERTY
# One corner a run: the cells' view of the corner, and the macros' only (typical) view.
set libraries [setting LIB_FILES]
foreach library $libraries {
  if {![file exists $library]} {
    refuse "no Liberty file $library"
  }
  read_or_refuse read_liberty $library
}

# NETLISTS
read_or_refuse read_verilog [input_file LANE_NETLIST]
read_or_refuse read_verilog [input_file TOP_NETLIST]
read_or_refuse link_design bowral_fsc

# PARASITICS
# The top's SPEF is read first. Read after the partitions', it leaves each net that crosses a partition pin
# partially annotated, and such a net is timed with its pin loads alone, without the wire of either level.
set lane_spef [input_file LANE_SPEF]
set lanes [get_cells -filter "ref_name == frl_lane" *]
if {[llength $lanes] != 4} {
  refuse "[llength $lanes] frl_lane instances linked, four expected"
}
read_or_refuse read_spef [input_file TOP_SPEF]
foreach lane $lanes {
  if {[llength [get_cells -quiet [get_full_name $lane]/*]] == 0} {
    refuse "[get_full_name $lane] is linked empty; the partition netlist must define frl_lane"
  }
  read_or_refuse read_spef -path [get_full_name $lane] $lane_spef
}

# A driver without a load, such as a tree's dummy load, has no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+([0-9]+)\s+unannotated drivers} $annotation -> unannotated_drivers] ||
    ![regexp {Found\s+([0-9]+)\s+partially unannotated drivers} $annotation -> partially_annotated]} {
  refuse "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated 0
set unannotated_examples {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found .* unannotated drivers} $name]} {
    set section [expr {[string match "*partially*" $name] ? "partial" : "none"}]
    continue
  }
  if {$name eq "" || $section ne "none"} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr unannotated
    if {[llength $unannotated_examples] < 5} {
      lappend unannotated_examples $name
    }
  }
}

# CONSTRAINTS
# The SDC's port budgets follow the built tree only once the tree is declared built.
set ::clock_tree_built 1
read_or_refuse read_sdc [input_file SDC]
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The top's constraints see each partition as a cell, so its inner crossings come from the partition's own
# functional constraints: their PARTITION CROSSINGS part, read once for each copy with the copy's prefix and the
# top's clocks at its pins. In shift every tree runs on scan_clk, and the partition's shift constraints add none.
if {$mode eq "func"} {
  set lane_sdc [input_file LANE_SDC]
  set file [open $lane_sdc]
  set text [read $file]
  close $file
  set marker [string first "\n# PARTITION CROSSINGS\n" $text]
  if {$marker < 0} {
    refuse "$lane_sdc has no PARTITION CROSSINGS part"
  }
  set crossings [string range $text $marker end]
  if {![regexp {set crossing_max\s+(\S+)} $text -> crossing_max]} {
    refuse "$lane_sdc sets no crossing_max"
  }
  foreach lane $lanes {
    set name [get_full_name $lane]
    if {![regexp {^u_lane([0-3])$} $name -> index]} {
      refuse "partition copy $name has no lane number"
    }
    set crossing_prefix "$name/"
    set crossing_core_clock core_clk
    set crossing_lane_clock lane_clk_$index
    set crossing_lane_reset [get_ports lane_rst_n_$index]
    if {[catch {eval $crossings} message]} {
      refuse "partition crossings of $name: $message"
    }
    foreach pattern {*u_read_pointer_sync/meta*/D *u_write_pointer_sync/meta*/D u_core_reset_lane_sync/meta*/D} {
      if {[llength [get_pins -quiet "$crossing_prefix$pattern"]] == 0} {
        refuse "partition crossings of $name: no pin $crossing_prefix$pattern"
      }
    }
  }
  figure "$mode.$corner.partition_crossings_read" [llength $lanes]
}
