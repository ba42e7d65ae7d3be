set utilization_limit 50.0
set utilization_tolerance 1.0
set config [expr {[info exists ::env(LANE_CONFIG)] ? $::env(LANE_CONFIG) : "flow/frl_lane/config.mk"}]

set misses 0
proc figure {name value pass} {
  global misses
  puts [format "%-34s %-28s %s" $name $value [expr {$pass ? "ok" : "MISS"}]]
  if {!$pass} {
    incr misses
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# OUTLINE
# The partition is 2:1: its height may be off half its width by at most one row or one pitch of the M6 band
# triple, whichever is larger, since the height steps in whole triples.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The triple is read off the reserved M6 blockages (three times the height of one); without them, one row.
set triple_pitch 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set triple_pitch [expr {3 * ([$box yMax] - [$box yMin])}]
    break
  }
}
set aspect_tolerance [expr {max($row_height, $triple_pitch)}]
set aspect_off [expr {abs([$die dx] / 2.0 - [$die dy])}]
figure "die um" "[um [$die dx]] x [um [$die dy]]" [expr {[$die dx] > [$die dy]}]
figure "aspect (2:1 within [um $aspect_tolerance] um)" \
  "[format %.3f [expr {double([$die dx]) / [$die dy]}]]:1, off [um [expr {round($aspect_off)}]] um" \
  [expr {$aspect_off <= $aspect_tolerance}]

# UTILIZATION
set area 0
set placed 1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  if {![$inst isPlaced]} {
    set placed 0
  }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
figure "instances placed" [llength [$block getInsts]] $placed
figure "utilization pct" [format %.2f $utilization] \
  [expr {$utilization <= $utilization_limit + $utilization_tolerance}]

# SKEW RAM
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
figure "macros" [llength $macros] [expr {[llength $macros] == 1}]
foreach ram $macros {
  set box [$ram getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  figure "[$ram getName] inside core" "[um [$box xMin]] [um [$box yMin]]" $inside

  # Every signal pin must lie on the west side of the placed outline, whatever the orientation.
  set west 0
  set other 0
  foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } else {
      incr other
    }
  }
  figure "[$ram getName] pins west" "$west of [expr {$west + $other}], [$ram getOrient]" \
    [expr {$west > 0 && $other == 0}]
}

# PIN SIDES
proc side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {group patterns wanted} {
  frl_data   {frl_data*}                                 west
  core_side  {core_clk core_rst_n rd_* lane_up st_*}     east
  lane_south {lane_clk lane_rst_n}                       south
} {
  set total 0
  set good 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr total
    set right [expr {[side $bterm $die] eq $wanted}]
    if {$group eq "lane_south" && [[$bterm getBBox] xMax] > $middle} {
      set right 0
    }
    incr good $right
  }
  figure "pins $group $wanted" "$good of $total" [expr {$total > 0 && $good == $total}]
}

# ROUTING LAYER LIMIT
set top_layer ""
set file [open $config]
foreach line [split [read $file] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> top_layer
}
close $file
figure "MAX_ROUTING_LAYER" $top_layer [expr {$top_layer eq "M6"}]
set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m6_level} {
        incr high_pins
      }
    }
  }
}
figure "pin shapes above M6" $high_pins [expr {$high_pins == 0}]

# M6 RESERVED BANDS
# The blockages must span the die, be of equal height, and repeat every three band heights from the die bottom.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
figure "M6 blockages" [llength $bands] [expr {[llength $bands] > 0}]
if {[llength $bands] > 0} {
  set height [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]
  set regular 1
  set blocked 0
  set index 0
  foreach band $bands {
    lassign $band low high left right
    set expected [expr {[$die yMin] + (3 * $index + 2) * $height}]
    if {$high - $low != $height || $low != $expected || $left > [$die xMin] || $right < [$die xMax]} {
      set regular 0
    }
    incr blocked [expr {$high - $low}]
    incr index
  }
  set share [expr {100.0 * $blocked / [$die dy]}]
  figure "M6 band um" [um $height] $regular
  figure "M6 reserved pct of height" [format %.2f $share] [expr {abs($share - 100.0 / 3) < 0.01}]

  set overlaps 0
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        incr straps
        foreach band $bands {
          if {[$wire yMax] > [lindex $band 0] && [$wire yMin] < [lindex $band 1]} {
            incr overlaps
          }
        }
      }
    }
  }
  figure "M6 straps in reserved bands" "$overlaps of $straps" [expr {$straps > 0 && $overlaps == 0}]
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
