source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
foreach name {RCX_RULES SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
}
if {![file exists $::env(RCX_RULES)]} {
  refuse "no extraction rules $::env(RCX_RULES)"
}

# An unrouted database would give a SPEF without wires, which times as if every net were ideal.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
figure "[$block getName].signal_nets" $signal_nets
figure "[$block getName].routed_signal_nets" $routed
if {$routed == 0} {
  refuse "[$block getName] has no routed signal net"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
figure "[$block getName].spef" $::env(SPEF_FILE)
