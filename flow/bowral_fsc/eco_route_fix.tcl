source $::env(SCRIPTS_DIR)/util.tcl
# ROUTING REPAIR
# The nets that the ECO's detailed routing left with violations lose their wires and are routed again in a run of
# their own, with every other wire kept; the result is the database that the final report reads. In the fifth
# pass the router's last passes left three rectangle-only markers on M6 at one via stack of a wide clock net
# (M5 and M7 tracks 12 nm apart under a jog), which its own passes no longer moved; routed again on its rule, the
# net came out clean and a neighbouring wide net took three such markers on M7.
read_db $::env(RESULTS_DIR)/6_1_routed.odb
set block [ord::get_db_block]

set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set text [read $report]
close $report
set nets {}
set rect_only {}
set type ""
# A marker between a signal net and a supply net is repaired by routing the signal net again; the supply's special
# wiring stays (eighth pass: a short and two spacing markers on M6 against VDD and VSS over link FIFO 3).
foreach line [split $text \n] {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    continue
  }
  set signals 0
  set sources [regexp -all -inline {net:(\S+)} $line]
  foreach {match name} $sources {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    incr signals
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
    if {$type eq "Rect Only" && [lsearch -exact $rect_only $name] < 0} {
      lappend rect_only $name
    }
  }
  if {[llength $sources] && !$signals} {
    error "a $type marker of the ECO routing report lies between supply nets only: $line"
  }
}
if {[regexp -all {violation type} $text] && ![llength $nets]} {
  error "the ECO routing report lists violations without a net to route again"
}
utl::report "ECO routing repair: [llength $nets] nets with violations: $nets"

# SPACING FROM THE WIDE RULE
# The wide rule (clock_trunk) gives its nets twice the M6 and M7 spacing, 64 nm, but the technology LEF's spacing
# table asks 72 nm from any wire wider than 33 nm, so a signal on the track beside a wide clock wire breaks the LEF's
# spacing while the router, which holds the pair to the rule, reports nothing; sign-off's routing check holds them
# to the LEF. The third round's long nets from the partition outputs ran so beside the core tree's wide nets on M6
# and M7 (62 markers). With ECO_SPACED_NETS set, every net of that name pattern gets a rule of its own, three times
# the spacing on M6 and M7 (96 nm, a track left free beside a wide wire), and is routed again.
if {[info exists ::env(ECO_SPACED_NETS)] && $::env(ECO_SPACED_NETS) ne ""} {
  create_ndr -name eco_spaced -spacing {M6:M7 *3}
  set spaced 0
  foreach net [$block getNets] {
    if {![string match $::env(ECO_SPACED_NETS) [$net getName]]} {
      continue
    }
    assign_ndr -ndr eco_spaced -net [$net getName]
    incr spaced
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  if {!$spaced} {
    error "no net matches ECO_SPACED_NETS ($::env(ECO_SPACED_NETS))"
  }
  utl::report "ECO routing repair: $spaced nets of $::env(ECO_SPACED_NETS) on the spaced rule, routed again"
}

if {[llength $nets]} {
  remove_fillers
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the routing report is not in the database"
    }
    if {[$net isSpecial]} {
      error "the ECO routing report lists the supply net $name, which this repair does not route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A rectangle-only marker on a net of the wide rule comes from the rule's wide shapes meeting a via: routed again
    # on the rule, such a net left the same marker elsewhere on it or on a neighbour (the fifth pass's first round),
    # so the net goes back to the default width.
    set rule [$net getNonDefaultRule]
    if {[lsearch -exact $rect_only $name] >= 0 && $rule ne "NULL"} {
      $net setNonDefaultRule NULL
      utl::report "ECO routing repair: $name leaves the rule [$rule getName] for the default width"
    }
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_fix_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  utl::report "ECO routing repair: violations after routing again: [detailed_route_num_drvs]"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
