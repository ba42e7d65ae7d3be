set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# An SRAM clock pin is a 25 fF load on the macro's edge, which on a tree net slows every branch behind it, so each
# pin gets a buffer of its own. The buffer hangs on the tree net whose arrival, with the buffer, puts the pin about
# 60 ps ahead of the registers at the leaf nearest to it: the read data then leaves earlier, and the SRAM's hold at
# its inputs gains the same.
set sram_lead 60.0
set sram_buffer_delay 30.0

# The tree's own buffers, the buffers that split long clock wires, and the dummy loads
proc tree_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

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
      if {[tree_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set below [$output getNet]
          set drives_register 0
          foreach sink [$below getITerms] {
            set load [$sink getInst]
            if {[$sink isInputSignal] && ![tree_repeater $load] && ![[$load getMaster] isBlock]} {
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

proc tree_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

if {[info exists ::env(CLOCK_TRIM_TCL)]} {
  source $::env(CLOCK_TRIM_TCL)
}

set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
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
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$nearest eq ""} {
    utl::error FLW 902 "$pin_name: no leaf buffer on [$root getName]"
  }

  # Walk up from the leaf to the net whose arrival fits best. With SRAM_CLOCK_REACH_UM set, a net whose driver lies
  # further than that from the pin is passed over (the leaf's own input net stays the fallback): the buffer's wire
  # to the pin hangs on the chosen net, and on a tree net driven from 200 um away it made every branch behind that
  # net the tree's latest, by 60 ps and more at SS (tenth pass).
  set target [expr {[tree_arrival $nearest] - $sram_lead - $sram_buffer_delay}]
  set source_net [[$nearest findITerm A] getNet]
  set source_driver ""
  set best_error 1e12
  set net $source_net
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![tree_repeater $driver]} {
      break
    }
    if {[info exists ::env(SRAM_CLOCK_REACH_UM)] && $net ne [[$nearest findITerm A] getNet]} {
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH_UM)]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
    }
    set error [expr {abs([tree_arrival $driver] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set source_net $net
      set source_driver $driver
    }
    set net [[$driver findITerm A] getNet]
  }

  # Own buffer at the pin, so that the long wire is on the buffer's input and not on the 25 fF pin
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$sram_index"]
  set sram_net [odb::dbNet_create $block "clk_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setOrigin [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::report "$pin_name on [$source_net getName] through clkbuf_sram_$sram_index, leaf [$nearest getName]"
  incr sram_index
}
# Latency matching moves registers off tree nets behind its delay chains, and the SRAM buffers hang on tree nets,
# so a net that drove registers when the wide rule was decided may drive none now: the rule is decided again.
if {[llength [info procs wide_tree_nets]]} {
  foreach root_name $::env(CLOCK_TRIM_NETS) {
    utl::report "Wide rule on [wide_tree_nets $root_name] more nets of the tree below $root_name"
  }
}
detailed_placement
estimate_parasitics -placement
foreach {iterm root} $::sram_clock_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::report "$pin_name arrives at [format %.1f [get_property [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] arrival_max_rise]] ps"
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
