# SUPPLY VIAS WITHIN THEIR METAL
# pdngen puts a via array wherever two straps overlap, and where the overlap is narrower than a cut (a link FIFO
# grid's M7 strap that ends a few nm inside a core M8 strap) the array's cuts stand outside its own metal, which
# breaks the kit's V*.AUX.1 rules. Such a via is removed where the strap below it keeps another via to the same
# layer, and the stage stops where it would not. Every supply via is then held to the rule: each cut inside the
# via's metal on both layers, or the stage stops.
proc pdn_via_outside_metal {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set cuts {}
  set metal {}
  foreach shape [$via getBoxes] {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      lappend cuts $rect
    } else {
      lappend metal $rect
    }
  }
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    foreach rect $metal {
      lassign $rect mx0 my0 mx1 my1
      if {$cx0 < $mx0 || $cy0 < $my0 || $cx1 > $mx1 || $cy1 > $my1} {
        return 1
      }
    }
  }
  return 0
}

proc pdn_via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc pdn_boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Whether each strap on the via's lower layer under the via has another via to the same upper layer
proc pdn_via_spare {box} {
  lassign [pdn_via_layers $box] via bottom top
  set net [[$box getSWire] getNet]
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [[$strap getTechLayer] getName] ne $bottom || ![pdn_boxes_overlap $strap $box]} {
        continue
      }
      set other 0
      foreach sw [$net getSWires] {
        foreach each [$sw getWires] {
          if {$each ne $box && [$each isVia] && [lrange [pdn_via_layers $each] 1 2] eq [list $bottom $top] && \
                [pdn_boxes_overlap $each $strap]} {
            set other 1
            break
          }
        }
        if {$other} {
          break
        }
      }
      if {!$other} {
        return 0
      }
    }
  }
  return 1
}

proc pdn_vias_outside_metal {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [pdn_via_outside_metal $box]} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

foreach box [pdn_vias_outside_metal] {
  set where [format "Supply via %s of %s at (%.3f, %.3f) to (%.3f, %.3f) um" \
    [[lindex [pdn_via_layers $box] 0] getName] [[[$box getSWire] getNet] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {![pdn_via_spare $box]} {
    utl::error FLW 2 "$where: cuts outside its metal, and its strap has no other via to the layer above"
  }
  utl::report "$where: cuts outside its metal, removed"
  odb::dbSBox_destroy $box
}
set left [llength [pdn_vias_outside_metal]]
if {$left > 0} {
  utl::error FLW 1 "$left supply vias still have cuts outside their metal"
}
