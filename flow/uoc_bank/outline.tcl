# OUTLINE CHECK
# The outline in config.mk is fixed. Print its derivation for this netlist:
# cells, with every flop at its scan twin's area, plus the SRAMs' LEF area,
# at 52% and 3:2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_needed [expr {($cell_area + $sram_area) / 0.52}]
set height_needed [expr {sqrt($core_needed / 1.5)}]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 (%d flops at scan size), SRAMs %.1f um2" $cell_area $flops $sram_area]
puts [format "outline: at 52%% the core needs %.1f um2, %.2f x %.2f um at 3:2" \
  $core_needed [expr {1.5 * $height_needed}] $height_needed]

# The height is 0.032 um plus whole M6 pitches, so that the M6 tracks stay on
# the grid in a bank mirrored MX, and the width is whole M5 pitches.
set height [expr {0.032 + 0.064 * round(($height_needed - 0.032) / 0.064)}]
set width [expr {0.048 * round(1.5 * $height / 0.048)}]
puts [format "outline: on the track grid that is DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts [format "outline: the fixed core %.3f x %.3f um (%.3f:1) is at %.1f%% starting utilization" \
  $core_width $core_height [expr {$core_width / $core_height}] $utilization]

# CELL CHOICE
# The floorplan step sizes cells before any other step sets the dont_use list.
set_dont_use $::env(DONT_USE_CELLS)
