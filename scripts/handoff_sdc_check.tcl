source [file join [file dirname [info script]] checks_common.tcl]

foreach name {SDC LEVEL LIB_FILES NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not given"
  }
}
foreach library $::env(LIB_FILES) {
  if {![file exists $library]} {
    refuse "no Liberty file $library"
  }
  read_liberty $library
}
if {![file exists $::env(NETLIST)]} {
  refuse "no netlist $::env(NETLIST)"
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# A reader's error stops the hand-off; the file must read without the sign-off SDC library.
if {[catch {read_sdc $::env(SDC)} message]} {
  refuse "read_sdc $::env(SDC): $message"
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  refuse "$::env(SDC) defines no clock"
}
figure "$::env(LEVEL).clocks" [join [lsort [lmap clock $clocks {get_name $clock}]] ,]
figure "$::env(LEVEL).propagated_clocks" [llength [lsearch -all [lmap clock $clocks {$clock is_propagated}] 1]]

# Every corner's reference registers must be pins of this netlist.
if {![info exists ::reference_registers]} {
  refuse "$::env(SDC) sets no reference_registers"
}
dict for {corner clocks} $::reference_registers {
  dict for {clock pin} $clocks {
    if {[llength [get_pins -quiet $pin]] != 1} {
      refuse "$corner reference register of $clock, $pin, is no pin of $::env(LEVEL)"
    }
  }
  figure "$::env(LEVEL).$corner.reference_registers" [dict size $clocks]
}
finish "handoff_sdc_check $::env(LEVEL)"
