source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)

# SLEW ECO ON THE ROUTED DATABASE
# Detailed routing takes some nets longer than the global routes on which the
# flow last repaired slew: in run top-18, a crossbar select net with 69 loads
# and three crossbar register inputs went over the limit only after it. This
# stage repairs slew and capacitance on the final extraction, routes only the
# nets that the repair changed, and leaves every other wire and cell where it
# is. The Vt repair then runs on its result.

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's extraction of the routed wires, at each corner.
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : ""}]
if {[llength $corners]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

proc eco_report {label} {
  puts [format "repair_slew: %s setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violators" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

set block [ord::get_db_block]

# The global router sees the banks through its own model, as in the global
# routing stage, from here until the changed nets are routed.
set use_bank_model [expr {[[ord::get_db] findMaster uoc_bank] != "NULL"}]
if {$use_bank_model} {
  source flow/uoc_top/bank_route_model.tcl
  bank_model 1
}

# Each net's pins and each cell's master, place and status before the repair,
# so that the nets whose pins change or move are found afterwards.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Fillers make room for the new buffers and come back after legalization.
# Slew and capacitance are repaired to the limits themselves, since the
# parasitics are extracted, then hold to TOP_ECO_HOLD_MARGIN_PS.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# insert_buffer needs the legalizer's grid, which detailed_placement sets up
# without moving a cell.
detailed_placement
global_route -start_incremental

# DETOURED NETS
# repair_design buffers a net along its Steiner tree, so a detour of the
# routed wire stays. In run top-19 a spine net with 88 um between its driver
# and loads was routed 325 um long, and its loads kept 0.75 ns of slew after a
# BUFx24 went in at the driver. The loads over the limit on the extraction
# are therefore split off first, behind a buffer halfway between them and
# their driver, so that each half is routed anew.
proc eco_xy {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set violators $::env(REPORTS_DIR)/6_0_repair_slew_violators.rpt
report_check_types -max_slew -violators > $violators
set over [dict create]
set report [open $violators]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
close $report
set dbu [$block getDbUnitsPerMicron]
dict for {net loads} $over {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "repair_slew: $net has no single driving cell pin and is left to repair_design"
    continue
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [eco_xy $load] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  lassign [eco_xy $driver] driver_x driver_y
  set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
  set net_args [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L {*}$net_args -load_pins $loads -location $location -buffer_name slew_split
  puts [format "repair_slew: %s split, %d loads behind a buffer at (%.1f, %.1f)" $net [llength $loads] {*}$location]
}

repair_design -verbose
set hold_buffers [get_lib_cells -quiet */HB*xp67_ASAP7_75t_L]
if {[llength $hold_buffers]} {
  unset_dont_use $hold_buffers
}
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -verbose
if {[llength $hold_buffers]} {
  set_dont_use $hold_buffers
}

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs and gets its status back afterwards.
set held [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_state $name] && [lindex [dict get $cell_state $name] 0] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set held $name $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

# CHANGED NETS
# A net whose pins changed, or which reaches a new, resized or moved cell,
# loses its wires and is routed again; every other net keeps its wires.
set moved {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} {
    incr new_cells
    lappend moved $inst
  } elseif {[dict get $cell_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "repair_slew: [llength $moved] cells new, resized or moved ($new_cells new), [dict size $changed] nets changed, $destroyed wires removed"
if {[llength $moved] == 0} {
  puts "repair_slew: nothing to route"
}

# ROUTING
global_route -end_incremental -verbose
if {$use_bank_model} {
  bank_model 0
}
eco_report "after repair (changed nets on global routes)"
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_repair_slew_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin of an unchanged cell that finds no access
# point among the wires kept around it (DRT-1231, run top-29). The wires of
# every net on that cell and on the cells that touch it are then removed, and
# the route runs again on the same guides.
proc access_blocked_nets {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "repair_slew: no instance for pin $pin_name"
  }
  set box [$inst getBBox]
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

set route_tries 0
while {[llength $moved]} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr route_tries
  if {$route_tries > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set removed 0
  foreach net [access_blocked_nets $pin_name] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "repair_slew: $pin_name has no access point; $removed wires removed around it, route $route_tries runs again"
}
if {![design_is_routed]} {
  error "repair_slew: the design has unrouted nets"
}

# FILL AND SUPPLY
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
puts "repair_slew: placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
