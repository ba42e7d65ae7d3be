source $::env(SCRIPTS_DIR)/util.tcl
# The first attempt routes the ECO's database; a later one the database that an attempt stopped by DRT-1231 left.
read_db [expr {[info exists ::env(ECO_ROUTE_DB)] ? $::env(ECO_ROUTE_DB) : "$::env(RESULTS_DIR)/6_0_eco.odb"}]
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point on a net that was not touched (DRT-1231). The nets that its
# messages name lose their wires, the database is written as 6_0_eco_retry.odb, and the run stops; the stage then
# routes that database in a new openroad run. Routing again in the same run started from 555 violations at the
# partitions' pins and never got below them.
if {[catch {detailed_route {*}$route_args}]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $log]
  close $log
  set stuck {}
  foreach line [split $text \n] {
    if {![string match {*DRT-1231*} $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {().,}]
      set iterm [$block findITerm $word]
      if {[$block findNet $word] ne "NULL"} {
        lappend stuck $word
      } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [[$iterm getNet] getName]
      }
    }
  }
  if {![llength $stuck]} {
    error "detailed routing stopped, and not on a pin without an access point"
  }
  foreach name [lsort -unique $stuck] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_retry.odb
  error "ECO routing stopped at a pin without an access point; [lsort -unique $stuck] lost their wires in\
    6_0_eco_retry.odb, for a new run"
}
set violations [detailed_route_num_drvs]
utl::report "ECO detailed routing violations: $violations"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
