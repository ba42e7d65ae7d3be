# Threshold swaps from eco_flat_paths.tcl on the ECO's routed database. A cell and its faster twin share their
# footprint and pins, so the wires stand and only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set swapped 0
set file [open $::env(ECO_FLAT_LIST)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 912 "ECO flat: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 913 "ECO flat: $master_name is not of [$old getName]'s footprint"
  }
  utl::report "ECO flat: $name [$old getName] -> $master_name"
  $inst swapMaster $master
  incr swapped
}
close $file
utl::report "ECO flat: $swapped cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
