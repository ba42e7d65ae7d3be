# SDI SIDE OF THE STATUS REPORT AND THE FORMATTERS' PACKET COPIES
# The status report's SDI side (368 registers) captures the core side's snapshot under a bounded crossing and feeds
# the formatters' per-line copies of its configuration and status (350 registers in link 0's formatter, a few in
# each other, loaded at word 0 of each line). Global placement draws both groups west towards the core side's
# snapshot, over x 135 to 354 um, and with them the copies' byte selects and link 0's raster registers: the SDI tree
# then spreads over 240 um and its root and branches are pulled after it. A fence over the east strip (a region at
# global placement) made placement diverge (GPL-0307). Here the registers of both groups move after global placement
# into the gap between the line store and the link FIFOs: x is mapped linearly onto the gap and y kept, so they keep
# their order and lie beside the formatters over their height. Moved alone, they left their logic where global
# placement had put it, and an incremental global placement does nothing while every cell is placed, so global
# placement runs a second time with them held (FIRM), and every other cell follows. In the strip east of the FIFOs
# instead, the copies' logic stayed in the gap and their nets crossed FIFO 3 on M6, where detailed routing left
# four violations (eighth pass). They are free again for detailed placement, which legalizes them; scan stitching
# below then orders the chains by the new places.
proc sdi_side_move {} {
  set block [ord::get_db_block]
  set pattern $::env(SDI_SIDE_CELLS)
  set core [$block getCoreArea]
  set fifo_west [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
      set fifo_west [expr {min($fifo_west, [[$inst getBBox] xMin])}]
    }
  }
  set store_east 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$box xMax] < $fifo_west} {
      set store_east [expr {max($store_east, [$box xMax])}]
    }
  }
  if {$fifo_west == [$core xMax] || $store_east == 0} {
    utl::error FLW 920 "no link FIFO or line store macro found for the SDI side's column"
  }
  set x0 [expr {$store_east + [ord::microns_to_dbu 1.5]}]
  set x1 [expr {$fifo_west - [ord::microns_to_dbu 1.5]}]

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach one $pattern {
      if {[string match $one $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 921 "no cell matches $pattern"
  }
  set moved $members
  set xs [lmap inst $moved {lindex [$inst getLocation] 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set span [expr {max(1, $high - $low)}]
  foreach inst $moved {
    lassign [$inst getLocation] x y
    set new_x [expr {round($x0 + double($x - $low) / $span * ($x1 - $x0))}]
    $inst setLocation $new_x $y
  }
  utl::report [format "SDI side: %d cells moved from x %.1f to %.1f um into x %.1f to %.1f um" \
    [llength $members] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
  return $moved
}

proc sdi_side_follow {moved} {
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  do_placement $::global_placement_args
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
sdi_side_follow [sdi_side_move]

source flow/common/scan_stitch.tcl
