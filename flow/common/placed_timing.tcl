source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK BY PATH GROUP
foreach corner {slow fast} {
  foreach side {max min} {
    foreach group [sta::path_group_names] {
      # A search frees the path ends of the one before, so each slack is read at once.
      set ends [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side]
      if {![llength $ends]} {
        continue
      }
      set worst [get_property [lindex $ends 0] slack]
      set failing [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
      }
      puts [format "%-5s %-4s %-14s worst %9.1f ps  tns %11.1f ps  failing endpoints %d" \
        $corner $side $group $worst $total [llength $failing]]
    }
  }
}

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
