source flow/common/scan_swap.tcl

# SCAN FLOPS
# The bank keeps no flop off the chains.
set left_off [scan_swap clk scan_en]
if {[llength $left_off]} {
  error "scan: [llength $left_off] bank flops have no scan twin"
}
