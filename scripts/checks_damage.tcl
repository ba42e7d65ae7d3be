source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {DAMAGE DAMAGED_ODB} {
  if {![info exists ::env($name)]} {
    refuse "$name is not given"
  }
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    refuse "no instance $name"
  }
  return $inst
}

# A net of its own with one straight wire, so that no real connection changes.
proc add_wire {name layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "added $layer_name wire $name from $x0 $y0 to $x1 $y1"
}

switch $::env(DAMAGE) {
  lane_chain_cut {
    # The scan input of a flop in mid-chain is cut loose.
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set si [$inst findITerm SI]
      set net [$si getNet]
      if {$net eq "NULL"} {
        continue
      }
      set from_flop 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set from_flop 1
        }
      }
      if {$from_flop} {
        $si disconnect
        puts "cut [$inst getName]/SI from [$net getName]"
        break
      }
    }
  }
  lane_meta_seen {
    # A synchronizer's first stage also drives a primary output's net, where the tester sees it while shifting.
    set first ""
    foreach inst [$block getInsts] {
      if {[regexp {(^|[/.])meta\$} [$inst getName]]} {
        set first $inst
        break
      }
    }
    if {$first eq ""} {
      refuse "no synchronizer first stage"
    }
    set output [$first findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$first findITerm Q]
    }
    set bterm [lindex [$block getBTerms] 0]
    foreach candidate [$block getBTerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set bterm $candidate
        break
      }
    }
    $bterm connect [$output getNet]
    puts "[$first getName] now also drives port [$bterm getName]"
  }
  lane_slvt {
    # Cells of the other thresholds are swapped to SLVT until they make 40% of the standard cells.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_standard_cell $master]} {
        continue
      }
      lappend cells $inst
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(0.4 * [llength $cells]) + 1}]
    foreach inst $cells {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr slvt
        }
      }
    }
    puts "SLVT cells now $slvt of [llength $cells]"
  }
  lane_m6_wire {
    # A signal wire along the first reserved band, taken from the floorplan's M6 blockage there.
    set band ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6"} {
        set band $box
        break
      }
    }
    if {$band eq ""} {
      refuse "no M6 blockage marks a reserved band"
    }
    set y [expr {([$band yMin] + [$band yMax]) / 2}]
    add_wire damage_m6 M6 [expr {[$band xMin] + 10 * $dbu}] $y [expr {[$band xMin] + 20 * $dbu}] $y
  }
  lane_hold_renamed {
    set renamed 0
    foreach inst [$block getInsts] {
      if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        $inst rename "delay_$number"
        incr renamed
      }
    }
    puts "renamed $renamed hold buffers"
  }
  lane_unrouted {
    set removed 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "removed the wires of $removed nets"
  }
  top_lane_moved {
    # The top partition moves 8 um north, which widens the channel below it past 10 um.
    set lane [find_instance u_lane3]
    lassign [$lane getLocation] x y
    $lane setPlacementStatus PLACED
    $lane setLocation $x [expr {$y + 8 * $dbu}]
    $lane setPlacementStatus FIRM
    puts "moved u_lane3 from $x $y to $x [expr {$y + 8 * $dbu}]"
  }
  top_m5_wire {
    # A top signal wire on M5 straight across a partition.
    set box [[find_instance u_lane1] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    add_wire damage_m5 M5 [expr {[$box xMin] + 20 * $dbu}] $y [expr {[$box xMin] + 40 * $dbu}] $y
  }
  default {
    refuse "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_ODB)
puts "written $::env(DAMAGED_ODB)"
