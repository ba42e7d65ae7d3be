# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# CLOCK MUXES
# A clock mux is a gate at the tree's root, and the tree builder cloned one with 2,216 registers behind it, which
# split them between two roots. Each mux with more than one load drives a single buffer here, which carries the tree.
# The buffer is of a kind that the tree builder does not use, since it leaves a net alone whose driver is one of its own.
if {[info exists ::env(CLOCK_MUX_NETS)]} {
  set mux_index 0
  foreach name $::env(CLOCK_MUX_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 903 "clock mux net $name not found"
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} {
      utl::error FLW 904 "clock mux net $name has no driver"
    }
    if {$loads < 2} {
      utl::report "Clock mux [$driver getName] on $name drives $loads load, no buffer"
      continue
    }
    lassign [$driver getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $name] -location $location \
      -buffer_name mux_buffer_$mux_index
    utl::report "Clock mux [$driver getName] on $name drives a buffer, which takes its $loads loads"
    incr mux_index
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the registers
# that drive them, so their clock pins leave the tree here and are hung back on it once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "frl_lane"} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
utl::report "SRAM clock pins held off the tree: [expr {[llength $::sram_clock_pins] / 2}]"
