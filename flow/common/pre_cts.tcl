# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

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
