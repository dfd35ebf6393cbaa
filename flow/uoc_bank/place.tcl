source flow/common/scan_stitch.tcl

# SCAN CHAINS
# Two chains of equal length, the left half of the flops on chain 0 and the
# right half on chain 1. The RTL's tie on each scan_out goes.
set lengths [scan_stitch {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} {} 12.0 \
  $::env(REPORTS_DIR)/scan_chains.rpt]
puts "place: scan chain lengths $lengths"

# HOLD BUFFER ROOM
# The half-density strips beside the SRAM pin edges have done their work.
# They go now, because the detailed placer's row check fails on the fixed end
# caps inside them (DPL-0004).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
