set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Each SRAM clock pin joins the input of the register tree's leaf buffer nearest to it, one buffer ahead of the
# registers around it: the read data then leaves earlier, and the SRAM's hold at its inputs gains the same.
proc tree_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set below [$output getNet]
          set drives_register 0
          foreach sink [$below getITerms] {
            set load [$sink getInst]
            if {[$sink isInputSignal] && ![string match clkbuf* [$load getName]] && ![[$load getMaster] isBlock]} {
              set drives_register 1
            }
          }
          if {$drives_register} {
            lappend leaves $inst
          }
          lappend nets $below
        }
      }
    }
  }
  return $leaves
}

foreach {iterm root} $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  foreach buffer [tree_leaf_buffers $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    $iterm connect $root
    utl::warn FLW 902 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no leaf buffer on [$root getName], left on the root"
  } else {
    $iterm connect [[$nearest findITerm A] getNet]
    utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] hung ahead of [$nearest getName]"
  }
}

# TIMING REPAIR
# The port budgets follow the built tree, so the SDC is read again before repair; both corners are loaded.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
