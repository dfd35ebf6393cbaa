# SETUP REPAIR
# Repair after legalisation, at both corners, against the placed wires. Hold
# waits for the clock tree. SLVT is allowed here and only here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
puts "placed: placement violations [check_placement -verbose]"
estimate_parasitics -placement

# REPORTS
# Setup at the slow corner, hold at the fast one, both with ideal clocks.
set summary [open $::env(REPORTS_DIR)/3_placed_summary.rpt w]
set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
puts $summary [format "setup_wns_slow_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_slow_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_fast_ps %.1f" $hold_wns]

set cells 0
set slvt 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/3_placed_summary.rpt]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > $::env(REPORTS_DIR)/3_placed_hold.rpt
