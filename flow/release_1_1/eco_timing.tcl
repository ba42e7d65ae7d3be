# MODES AND PARASITICS
set ::eco_corners {slow typical fast}
set ::eco_spef_dir $::env(OBJECTS_DIR)

# Each mode is timed as sign-off times it: scan_en held by its case analysis, clocks propagated, on-chip variation.
# The flow's switch that frees scan_en is for the flow's own repair only.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1

# The sign-off SDC library that the constraints source keeps the ports that have an input delay with a reference pin, and
# refuses a second one. A cleared timer has none, so its list is emptied with it.
proc eco_mode {mode spef} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc sdc/bowral_fsc.$mode.sdc
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

# setRC.tcl gives the cut layers the resistances that sign-off's extraction sets, so this SPEF is sign-off's.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_slew_violations {corner} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -violators -max_count 1000000 -no_line_splits
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc eco_figures {label mode} {
  foreach corner $::eco_corners {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    utl::report [format "ECO %-6s %-5s %-7s setup %7.1f ps  hold %7.1f ps  slew violations %4d" \
      $label $mode $corner $setup $hold [eco_slew_violations $corner]]
  }
}

