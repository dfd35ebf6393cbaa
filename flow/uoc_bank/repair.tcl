# SETUP REPAIR
# Setup is repaired after legalisation, at both corners, and hold waits for
# the clock tree. This is where most of the SLVT cells come from.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
puts "repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement

# REPORT
report_worst_slack -max
report_tns
report_worst_slack -min
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "repair: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
