source [file join [file dirname [info script]] checks_common.tcl]

set mode [setting MODE]
set corner [setting CORNER]

# LIBERTY
# The cells and macros of one corner, and the partition's timing view of that corner.
foreach library [concat [setting LIB_FILES] [input_file VIEW_LIB]] {
  if {![file exists $library]} {
    refuse "no Liberty file $library"
  }
  read_or_refuse read_liberty $library
}

# NETLIST
read_or_refuse read_verilog [input_file TOP_NETLIST]
read_or_refuse link_design bowral_fsc
set lanes [get_cells -filter "ref_name == frl_lane" *]
if {[llength $lanes] != 4} {
  refuse "[llength $lanes] frl_lane instances linked, four expected"
}
foreach lane $lanes {
  if {[get_property $lane is_hierarchical]} {
    refuse "[get_full_name $lane] is linked as a module; the partition must come from its view alone"
  }
}

# PARASITICS
read_or_refuse read_spef [input_file TOP_SPEF]

# CONSTRAINTS
set ::clock_tree_built 1
read_or_refuse read_sdc [input_file SDC]
set_propagated_clock [all_clocks]
