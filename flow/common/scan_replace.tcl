# SCAN FLOP REPLACEMENT
# scan_replace does not serve ASAP7 and dbInst swapMaster refuses a master with more pins, so each DFFHQN is
# rebuilt as the SDFH of the same drive and threshold with the same name, place and nets. Synchronizer first
# stages stay plain flops, so that no chain samples an asynchronous crossing.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[/.])meta\$} $name]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr replaced
}

utl::report "Scan replacement: $replaced flops replaced, $kept synchronizer first stages kept"

# The scan flops are new objects, and exceptions that named the flops they replace now name nothing, so the
# constraints are read again.
sta::clear_sta
read_sdc $::env(LEVEL_SDC)
