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

# Each net's pins and each cell's master, place and status before the repair
source flow/uoc_top/eco_route.tcl
eco_snapshot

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

# LEGALIZATION AND CHANGED NETS
eco_legalize
set moved [eco_remove_changed_wires repair_slew]

# ROUTING
global_route -end_incremental -verbose
if {$use_bank_model} {
  bank_model 0
}
eco_report "after repair (changed nets on global routes)"
eco_detailed_route repair_slew $::env(REPORTS_DIR)/6_0_repair_slew_drc.rpt $moved

# FILL AND SUPPLY
eco_fill repair_slew

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
