# Usage: openroad -no_init -no_splash -exit -db DATABASE scripts/placement_boxes.tcl, with BOXES set to the output file
# Writes one line per placed instance: group, then its box in microns. The group is the first level of the
# instance's hierarchical name, or "macro" for a block.
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "*FILLER*" [$master getName]]} {
    continue
  } else {
    set name [$inst getName]
    # A flattened netlist keeps the hierarchy in the names of registers only, with dots in
    # place of slashes, so a gate takes the unit of a named neighbour on one of its nets.
    if {![regexp {^([^/.]+)[/.]} $name -> group]} {
      set group buffers
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[regexp {^([^/.]+)[/.]} [[$other getInst] getName] -> neighbour]} {
            set group $neighbour
            break
          }
        }
        if {$group ne "buffers"} {
          break
        }
      }
    }
    # Generate loops and synchronizers are drawn as one group each
    regsub {\\?\[[0-9]+\\?\]} $group "" group
    if {[string match "*sync*" $group]} {
      set group synchronizers
    }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $out
