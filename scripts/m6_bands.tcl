source [file join [file dirname [info script]] checks_common.tcl]

set block [loaded_block]
set level [$block getName]
set tech [ord::get_db_tech]

# SHAPES
# Each shape as {layer xMin yMin xMax yMax kind}; a via gives one shape of kind via on each of its layers.
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
  }
  return $shapes
}

proc signal_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

proc overlaps {shape x0 y0 x1 y1} {
  lassign $shape layer a0 b0 a1 b1 kind
  return [expr {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1}]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

if {$level eq "frl_lane"} {
  # RESERVED BANDS
  # The bands come from the flow's own definition, with the band width of the partition's configuration.
  if {![info exists ::env(M6_BAND_TRACKS)]} {
    set config [limit_from_env LANE_CONFIG flow/frl_lane/config.mk]
    if {![file exists $config]} {
      refuse "no partition configuration $config for M6_BAND_TRACKS"
    }
    set file [open $config]
    foreach line [split [read $file] "\n"] {
      regexp {^\s*export\s+M6_BAND_TRACKS\s*[:?]?=\s*([0-9]+)} $line -> ::env(M6_BAND_TRACKS)
    }
    close $file
    if {![info exists ::env(M6_BAND_TRACKS)]} {
      refuse "$config sets no M6_BAND_TRACKS"
    }
  }
  set bands_script [limit_from_env LANE_BANDS flow/frl_lane/bands.tcl]
  if {![file exists $bands_script]} {
    refuse "no band definition $bands_script"
  }
  source $bands_script
  set reserved {}
  foreach band [m6_bands] {
    lassign $band low high is_reserved
    if {$is_reserved} {
      lappend reserved [list $low $high]
    }
  }
  if {[llength $reserved] == 0} {
    refuse "the band definition reserves no M6 band"
  }
  set die [$block getDieArea]
  figure "$level.m6_band_tracks" $::env(M6_BAND_TRACKS)
  figure "$level.m6_band_um" [format %.3f [um [expr {[lindex $reserved 0 1] - [lindex $reserved 0 0]}]]]
  figure "$level.m6_reserved_bands" [llength $reserved]

  # M6 SHAPES
  foreach kind {signal supply} {
    set total($kind) 0
    set inside($kind) 0
  }
  set offenders {}
  set routed 0
  foreach net [$block getNets] {
    set kind [expr {[is_supply $net] ? "supply" : "signal"}]
    set shapes [expr {$kind eq "supply" ? [supply_shapes $net] : [signal_shapes $net]}]
    if {$kind eq "signal" && [llength $shapes] > 0} {
      incr routed
    }
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M6"} {
        continue
      }
      incr total($kind)
      foreach band $reserved {
        if {[overlaps $shape [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]]} {
          incr inside($kind)
          if {[llength $offenders] < 10} {
            lappend offenders "[$net getName] at [format %.3f [um [lindex $shape 1]]] [format %.3f [um [lindex $shape 2]]]"
          }
          break
        }
      }
    }
  }
  if {$routed == 0} {
    refuse "$level has no routed signal net"
  }
  figure "$level.routed_signal_nets" $routed
  foreach kind {signal supply} {
    figure "$level.m6_${kind}_shapes" $total($kind)
    expect "$level.m6_${kind}_shapes_in_reserved_bands" $inside($kind) [expr {$inside($kind) == 0}] "== 0"
  }
  if {$total(supply) == 0} {
    refuse "$level has no M6 supply shape; its straps are its supply pins"
  }
  foreach offender $offenders {
    puts "       in a reserved band: $offender"
  }
} elseif {$level eq "bowral_fsc"} {
  # PARTITION FOOTPRINTS
  # A top wire may enter a footprint only where it lands on one of the partition's pins.
  set tolerance [expr {round([limit_from_env PIN_TOLERANCE_UM 0.1] * [$tech getDbUnitsPerMicron])}]
  set footprints {}
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frl_lane"} {
      continue
    }
    set box [$inst getBBox]
    lappend footprints [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          dict lappend pins [$inst getName] [list [[$geometry getTechLayer] getName] \
            [expr {[$pin xMin] - $tolerance}] [expr {[$pin yMin] - $tolerance}] \
            [expr {[$pin xMax] + $tolerance}] [expr {[$pin yMax] + $tolerance}]]
        }
      }
    }
  }
  if {[llength $footprints] != 4} {
    refuse "[llength $footprints] frl_lane partitions found, four expected"
  }

  # Only the part of the shape inside the footprint has to lie on the pin.
  proc on_a_pin {shape footprint pin_boxes} {
    lassign $shape layer x0 y0 x1 y1 kind
    lassign $footprint inst f0 g0 f1 g1
    set x0 [expr {max($x0, $f0)}]
    set y0 [expr {max($y0, $g0)}]
    set x1 [expr {min($x1, $f1)}]
    set y1 [expr {min($y1, $g1)}]
    foreach pin $pin_boxes {
      lassign $pin pin_layer p0 q0 p1 q1
      if {$pin_layer eq $layer && $x0 >= $p0 && $y0 >= $q0 && $x1 <= $p1 && $y1 <= $q1} {
        return 1
      }
    }
    return 0
  }

  # WIRES OVER THE PARTITIONS
  set signal_layers [dict create]
  set signal_offenders 0
  set supply_layers [dict create]
  set supply_offenders 0
  set pin_landings 0
  set offenders {}
  set routed 0
  foreach net [$block getNets] {
    set supply [is_supply $net]
    set shapes [expr {$supply ? [supply_shapes $net] : [signal_shapes $net]}]
    if {!$supply && [llength $shapes] > 0} {
      incr routed
    }
    foreach shape $shapes {
      set layer [lindex $shape 0]
      foreach footprint $footprints {
        lassign $footprint inst x0 y0 x1 y1
        if {![overlaps $shape $x0 $y0 $x1 $y1]} {
          continue
        }
        if {$supply} {
          # M7 straps land on the partition's M6 supply pins through V6; no other supply shape may cross it.
          dict incr supply_layers $layer
          set allowed [expr {[lindex $shape 5] eq "via" ? {M6 V6 M7 V7 M8 V8 M9} : {M7 M8 M9}}]
          set bad [expr {$layer ni $allowed}]
          incr supply_offenders $bad
        } elseif {$layer eq "M7"} {
          dict incr signal_layers $layer
          set bad 0
        } elseif {[on_a_pin $shape $footprint [dict get $pins [$inst getName]]]} {
          incr pin_landings
          set bad 0
        } else {
          dict incr signal_layers $layer
          incr signal_offenders
          set bad 1
        }
        if {$bad && [llength $offenders] < 10} {
          lappend offenders "[$net getName] $layer at [format %.3f [um [lindex $shape 1]]] [format %.3f [um [lindex $shape 2]]] over [$inst getName]"
        }
      }
    }
  }
  if {$routed == 0} {
    refuse "$level has no routed signal net"
  }

  figure "$level.routed_signal_nets" $routed
  figure "$level.signal_pin_landings_in_footprints" $pin_landings
  dict for {layer count} $signal_layers {
    figure "$level.signal_shapes_over_partitions.$layer" $count
  }
  dict for {layer count} $supply_layers {
    figure "$level.supply_shapes_over_partitions.$layer" $count
  }
  expect "$level.signal_shapes_over_partitions_off_m7" $signal_offenders [expr {$signal_offenders == 0}] "== 0"
  expect "$level.supply_shapes_over_partitions_below_m7" $supply_offenders [expr {$supply_offenders == 0}] "== 0"
  foreach offender $offenders {
    puts "       over a partition: $offender"
  }
} else {
  refuse "unknown level $level"
}

finish "m6_bands $level"
