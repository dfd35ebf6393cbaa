# Settings come from the environment (make bank-skew): SKEW_DB, SKEW_CORNER
# (whose Liberty files are in <CORNER>_LIB_FILES), SKEW_SDC, SKEW_LIMIT in ps,
# and SKEW_SPEF, without which the parasitics are placement estimates.

foreach name {SKEW_DB SKEW_CORNER SKEW_SDC SKEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_skew: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)]} {
  puts "clock_skew: FAIL, no $lib_key for corner $corner"
  exit 1
}

# DESIGN
# One corner a session, so that every arrival is that corner's.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($lib_key) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "extracted ($::env(SKEW_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock_skew: $::env(SKEW_DB), corner $corner, $parasitics"

# ARRIVALS
# A register's arrival is the mean of its early and late clock arrival, so
# the on-chip derate, which acts alike on every branch, drops out. SRAM clock
# pins are listed apart, and clock gates are no registers.
proc arrival_of {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set registers {}
set macros {}
set unclocked 0
set slew {0 none}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set arrival [arrival_of $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    dict set registers [get_full_name $pin] $arrival
  }
  set pin_slew [get_property $pin slew_max]
  if {$pin_slew > [lindex $slew 0]} {
    set slew [list $pin_slew [get_full_name $pin]]
  }
}
if {[dict size $registers] == 0} {
  puts "clock_skew: FAIL, no clocked register"
  exit 1
}
if {$unclocked} {
  puts "clock_skew: $unclocked register clock pins have no clock arrival"
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port, by
# the timed paths, so that case analysis and exceptions count.
set ports {}
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set capture [$end target_clk_path]
  if {$capture ne "NULL" && [$end is_check]} {
    dict set ports [get_full_name [$capture pin]] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [[$end path] start_path]
  if {$start ne "NULL" && ![[$start pin] is_top_level_port]} {
    dict set ports [get_full_name [$start pin]] 1
  }
}

# REPORT
proc spread_of {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

proc extreme {arrivals which} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  if {$which eq "early"} {
    return [lindex $sorted 0]
  }
  return [lindex $sorted end-1]
}

set failed 0
lassign [spread_of $registers] low mean high
set spread [expr {$high - $low}]
puts [format "clock_skew: %s registers %d, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (limit %s)" \
  $corner [dict size $registers] $low $high $mean $spread $limit]
puts [format "clock_skew: %s earliest %s, latest %s" $corner \
  [extreme $registers early] [extreme $registers late]]
if {$spread > $limit} {
  set failed 1
}

puts [format "clock_skew: %s clock pin slew up to %.1f ps, at %s" $corner {*}$slew]

set at_ports [dict filter $registers script {pin arrival} {dict exists $ports $pin}]
if {[dict size $at_ports]} {
  lassign [spread_of $at_ports] port_low port_mean port_high
  set port_spread [expr {$port_high - $port_low}]
  set port_off [expr {max($port_high - $mean, $mean - $port_low)}]
  puts [format "clock_skew: %s port registers %d, arrival %.1f to %.1f ps, spread %.1f ps (limit %s), up to %.1f ps from the mean of all" \
    $corner [dict size $at_ports] $port_low $port_high $port_spread $limit $port_off]
  if {$port_spread > $limit} {
    set failed 1
  }
} else {
  puts "clock_skew: $corner found no port registers"
  set failed 1
}

foreach entry [lsort -real -index 0 $macros] {
  lassign $entry arrival name
  puts [format "clock_skew: %s macro %s at %.1f ps (%+.1f ps from the mean)" $corner $name $arrival \
    [expr {$arrival - $mean}]]
}

if {$failed} {
  puts "clock_skew: FAIL"
  exit 1
}
puts "clock_skew: PASS"
