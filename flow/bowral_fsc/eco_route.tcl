source $::env(SCRIPTS_DIR)/util.tcl
# The first attempt routes the ECO's database; a later one the database that an attempt stopped by DRT-1231 left.
read_db [expr {[info exists ::env(ECO_ROUTE_DB)] ? $::env(ECO_ROUTE_DB) : "$::env(RESULTS_DIR)/6_0_eco.odb"}]
set block [ord::get_db_block]

# Every signal net loses its wires and is routed from its guides, which the ECO's incremental global route left in the
# database. Routing only the changed nets stopped three times in three runs on the fifth pass's database, each time
# on DRT-1231 at a scan pin of a flop that the ECO had not touched (10 to 25 minutes in), and the routed nets' wires
# are what such a retry would keep. BOWRAL_FSC_ECO_ROUTE_ALL = 0 keeps the wires of unchanged nets.
if {![info exists ::env(ECO_ROUTE_DB)] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::report "ECO routing: $destroyed nets lost their wires and are routed from their guides"
}

# The wide clock nets' long runs stay on M6 and M7 in the guides (wide_guides.tcl); the base flow moved them, and a
# net that the edits routed again globally is moved here.
source flow/bowral_fsc/wide_guides.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point on a net that was not touched (DRT-1231), ten to 25 minutes
# in, at a scan pin of a flop beside the edits. In the fifth pass it stopped so again after the named pins' own nets
# had lost their wires, and the wires that block such a pin can be a neighbour's. So every net of the cells within
# 3 um of each named cell then loses its wires, the database is written as 6_0_eco_retry.odb and the run stops; the
# stage routes that database in a new openroad run. At a third stop every signal net loses its wires: routing them
# all again from their guides took over an hour in the seventh pass. Routing again in the same run (fifth pass)
# started from 555 violations at the partitions' pins and never got below them.
if {[catch {detailed_route {*}$route_args}]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "detailed routing stopped, and not on a pin without an access point"
  }
  set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
  set nets {}
  if {$attempt >= 3} {
    set nets [$block getNets]
  } else {
    set reach [ord::microns_to_dbu 3.0]
    set areas {}
    foreach {match pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst [string map {\\ {}} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the database"
      }
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
              dict set found [$net getName] $net
            }
          }
          break
        }
      }
    }
    set nets [dict values $found]
  }
  set destroyed 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_retry.odb
  error "ECO routing stopped at a pin without an access point (DRT-1231, [expr {[llength $pins] / 2}] pins); $destroyed\
    nets lost their wires in 6_0_eco_retry.odb, to be routed in a new run"
}
set violations [detailed_route_num_drvs]
utl::report "ECO detailed routing violations: $violations"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
