source flow/common/scan_swap.tcl

# SCAN FLOPS
# Every clk flop becomes a scan flop except the reset synchronizer's, which
# need the asynchronous reset that no ASAP7 scan flop has. The TAP, its reset
# synchronizer and the MBIST done synchronizer run on tck and stay off the
# chains, since they set the test up.
set left_off [scan_swap clk scan_en]
foreach entry $left_off {
  if {![string match u_rst_sync.* [lindex $entry 0]]} {
    error "scan: [lindex $entry 0] ([lindex $entry 1]) is left off: [lindex $entry 2]"
  }
}
