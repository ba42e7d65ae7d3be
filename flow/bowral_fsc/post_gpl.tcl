# SDI SIDE OF THE STATUS REPORT AND THE FORMATTERS' PACKET COPIES
# The status report's SDI side (368 registers) captures the core side's snapshot under a bounded crossing and feeds
# the formatters' per-line copies of its configuration and status (350 registers in link 0's formatter, a few in
# each other, loaded at word 0 of each line). Global placement draws both groups west towards the core side's
# snapshot, over x 135 to 354 um, and with them the copies' byte selects and link 0's raster registers: the SDI tree
# then spreads over 240 um and its root and branches are pulled after it. A fence over the east strip (a region at
# global placement) made placement diverge (GPL-0307). Here the registers of both groups move after global placement
# into a column beside the formatters (SDI_SIDE_COLUMN): x is mapped linearly onto the column and y kept, so they
# keep their order and lie beside the formatters over their height. Moved alone, they left their logic where global
# placement had put it, and an incremental global placement does nothing while every cell is placed, so global
# placement runs a second time with them held (FIRM), and every other cell follows. They are free again for
# detailed placement, which legalizes them; scan stitching below then orders the chains by the new places.
# - east: the strip east of the link FIFOs, with the formatters. The snapshot's nets then cross the FIFO column;
#   a net whose ends both lie within a FIFO's rows crosses over the macro, on M6 and above, and 155 such nets over
#   FIFO 3 left four routing violations there (eighth pass). Registers that would land within a FIFO's rows (with
#   2 um to spare) go to the nearer row above or below it, so that their nets pass the FIFOs through the 53 um gaps
#   between them.
# - gap: between the line store and the link FIFOs. The column is then taken from the link readers, whose registers
#   spread and come on longer core tree branches (ninth pass: core_clk skew 122.6 ps at SS).
proc sdi_side_move {} {
  set block [ord::get_db_block]
  set pattern $::env(SDI_SIDE_CELLS)
  set core [$block getCoreArea]
  set fifo_west [$core xMax]
  set fifo_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
      set fifo_west [expr {min($fifo_west, [[$inst getBBox] xMin])}]
      set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}]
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
  set fifo_bands {}
  switch -exact -- $::env(SDI_SIDE_COLUMN) {
    gap {
      set x0 [expr {$store_east + [ord::microns_to_dbu 1.5]}]
      set x1 [expr {$fifo_west - [ord::microns_to_dbu 1.5]}]
    }
    east {
      set site [lindex [$block getRows] 0]
      set x0 [expr {$fifo_east + [ord::microns_to_dbu 1.5]}]
      set x1 [expr {[$core xMax] - [ord::microns_to_dbu 1.0] - [[$site getSite] getWidth] * 20}]
      set margin [ord::microns_to_dbu 2.0]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
          set box [$inst getBBox]
          lappend fifo_bands [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
    default {
      utl::error FLW 922 "SDI_SIDE_COLUMN is $::env(SDI_SIDE_COLUMN), not gap or east"
    }
  }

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
  set shifted 0
  foreach inst $moved {
    lassign [$inst getLocation] x y
    set new_x [expr {round($x0 + double($x - $low) / $span * ($x1 - $x0))}]
    set height [[$inst getMaster] getHeight]
    foreach band $fifo_bands {
      lassign $band band_low band_high
      if {$y + $height > $band_low && $y < $band_high} {
        set y [expr {$y + $height / 2 < ($band_low + $band_high) / 2 ? $band_low - $height : $band_high}]
        incr shifted
        break
      }
    }
    $inst setLocation $new_x $y
  }
  utl::report [format "SDI side: %d cells moved from x %.1f to %.1f um into x %.1f to %.1f um, %d of them out of the FIFOs' rows" \
    [llength $members] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $shifted]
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
