# SRAM clock pins
# the tree builder would put the ten SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net here and join the register tree after it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# clock wires on M5
# the platform estimates clock wires at 51 ohm/um, against 19 on M5
set_wire_rc -clock -layer M5

source $::env(FLOW_SCRIPTS)/clock_gate_detach.tcl
