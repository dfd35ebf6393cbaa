source flow/uoc_top/geometry.tcl

# BANKS BY QUERY
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 801 "Expected 8 instances of uoc_bank, found [llength $banks]."
}
set banks [lsort -dictionary -index 0 $banks]

set outline [top_bank_outline]

# TWO ROWS ON THE SPINE
# Banks 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west to east.
# Either way the bank's pin edge, its own bottom edge, faces the spine.
foreach entry $banks index {0 1 2 3 4 5 6 7} {
  lassign $entry name inst
  set x [lindex [dict get $outline columns] [expr {$index % 4}]]
  if {$index < 4} {
    set y [dict get $outline north_y]
    set orientation R0
  } else {
    set y [dict get $outline south_y]
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 802 "Bank $name at ($x, $y) $orientation."
}

utl::info FLW 803 "Spine of [dict get $outline spine] um from [dict get $outline spine_low] to [dict get $outline spine_high] um."
