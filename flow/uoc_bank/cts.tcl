# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, an average over all
# layers. The tree runs on M5 and M6, so the builder and the repair after it
# take M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the eight SRAMs a macro tree of their own,
# clocked well ahead of the flops. Their clock pins leave the clock net here
# and join the register tree after it is built (cts_repair.tcl).
set ::bank_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] == "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] is not clocked by the net clk"
  }
  $pin disconnect
  lappend ::bank_sram_clock_pins $pin
}
puts "cts: [llength $::bank_sram_clock_pins] SRAM clock pins held off the tree"

# VT OF THE TREE
# The tree's buffers and dummy loads stay LVT. SLVT comes back for the
# timing repair after the tree (cts_repair.tcl).
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
