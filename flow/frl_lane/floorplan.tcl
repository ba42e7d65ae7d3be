source [file join [file dirname [info script]] bands.tcl]

# M6 RESERVED BANDS
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [m6_bands] {
  lassign $band low high reserved
  if {$reserved} {
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  }
}
source flow/common/scan_replace.tcl
