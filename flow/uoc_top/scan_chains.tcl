source flow/common/scan_stitch.tcl

# SCAN CHAINS
# Chain 2b+c runs from scan_in through bank b's chain c, which the RTL
# connects, and then through a segment of top flops to scan_out. The segments
# are cut by x in the order of the banks' columns, west to east, so each
# segment lies above or below its own bank. The MBIST run synchronizer's first
# stage goes straight ahead of its second.
set block [ord::get_db_block]

# The port buffer that drives a scan_out port, whose input the segment takes
proc port_buffer_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return "[$inst getName]/[[$input getMTerm] getName]"
        }
      }
    }
  }
  error "scan: $port has no port buffer"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend banks [list [[$inst getBBox] xMin] $index [$inst getName]]
  }
}
set chains {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banks]] {
  lassign $entry x bank name
  for {set chain 0} {$chain < 2} {incr chain} {
    set top_chain [expr {2 * $bank + $chain}]
    lappend chains [list "$name/scan_out\[$chain\]" [port_buffer_input "scan_out\[$top_chain\]"]]
  }
}
set lengths [scan_stitch $chains {*u_run_sync.stage_1_q*} 12.0 $::env(REPORTS_DIR)/scan_chains.rpt]
puts "scan: top segment lengths $lengths"

# DEAD REPEATERS
# Placement had buffered each bank's scan_out net to its port. The chains now
# take the last buffer, so the repeaters behind it drive nothing and go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set output [lindex [scan_stitch_outputs $inst] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if {$old ne "NULL" && ![$iterm isSpecial]} {
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
puts "scan: removed $removed repeaters that drove nothing"
estimate_parasitics -placement
