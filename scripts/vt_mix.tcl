if {![info exists ::env(VT_MIX_DB)] || ![file exists $::env(VT_MIX_DB)]} {
  puts "vt mix: FAIL (set VT_MIX_DB to an existing database)"
  exit 1
}
read_db $::env(VT_MIX_DB)

# COUNT BY THRESHOLD VOLTAGE
# Fill, tap and decap cells are left out by their LEF class and, in case a kit files them as plain core cells,
# by name as well. Macros are not standard cells.
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default {
      dict incr counts other
      lappend others $name
    }
  }
}

# REPORT
set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "vt mix: FAIL (no standard cells in $::env(VT_MIX_DB))"
  exit 1
}
puts [format "%-6s %8s %7s" Vt cells share]
dict for {flavour count} $counts {
  puts [format "%-6s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
if {[llength $others] > 0} {
  puts "other masters: [lsort -unique $others]"
}

# LIMIT
# The limit is the specification's 25% unless VT_MIX_SLVT_LIMIT gives another percentage.
set limit 25.0
if {[info exists ::env(VT_MIX_SLVT_LIMIT)]} {
  set limit $::env(VT_MIX_SLVT_LIMIT)
}
if {![string is double -strict $limit]} {
  puts "vt mix: FAIL (VT_MIX_SLVT_LIMIT '$limit' is not a number)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "vt mix: FAIL (SLVT %.2f%% of cells, limit %.2f%%)" $share $limit]
  exit 1
}
puts [format "vt mix: PASS (SLVT %.2f%% of cells, limit %.2f%%)" $share $limit]
exit 0
