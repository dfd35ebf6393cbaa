source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# The committed constraints, read again with the tree built
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Thirty rounds of rip-up bound each call: with the bank model below, ten
# left 32 units of overflow at the centre channel's mouth and the crossbar,
# and thirty cleared them (run top-15). A route that keeps any fails the
# stage.
set route_args {-congestion_iterations 30 -verbose}

source flow/uoc_top/bank_route_model.tcl

# A digest of the database after each step, so that two builds can be
# compared step by step
proc step_digest {step} {
  set file $::env(RESULTS_DIR)/5_1_grt_step.odb
  write_db $file
  set digest [lindex [exec sha1sum $file] 0]
  file delete $file
  puts "global_route: $step digest $digest"
}

# PIN ACCESS
pin_access
step_digest pin_access

# FIRST ROUTE
# The banks keep the router's model until the last route, so that the nets
# that repair changes are routed again on that model as they change.
bank_model 1
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
step_digest first_route
estimate_parasitics -global_routing

# REPAIR
# Slew and capacitance on the routes' parasitics, then hold and setup as
# after the tree. The repair after routing cannot add buffers, so slew and
# capacitance are repaired here with margins of 30% and 20%. The 49 pins
# left in run top-16 were mostly on wires of 100 to 135 um driven by a BUFx3,
# so no wire may be longer than 100 um, a little more than a bank's height,
# which the north and south ports cross.
set_dont_use $::env(DONT_USE_CELLS)

# test_mode is held at 0 by the flow's constraints, so buffer_ports and
# repair_design passed its net by, and the port drove three gates at the
# spine unbuffered (0.47 ns of slew in run top-17). It gets a port buffer,
# and the case analysis is lifted while repair_design runs. insert_buffer
# legalizes its buffer and stops with a floating-point exception until the
# legalizer's grid exists, so the placement is legalized first, which moves
# nothing.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
detailed_placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 $test_mode
step_digest first_repair_design

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_buffers
step_digest first_hold_repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$::env(SETUP_REPAIR_ARGS)
step_digest setup_repair

# Only the nets of cells that legalization moves are routed again.
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
step_digest second_route
estimate_parasitics -global_routing

# REPAIR ON THE FINAL ROUTES
# Routing the repaired nets detours others. In run top-17, whose last route
# ran on the whole die again after repair, crossbar and bank response nets
# with 50 to 70 um between their pins were routed 180 to 200 um long and
# reached 0.51 ns of slew at SS. Slew, capacitance and hold are therefore
# repaired once more on the final routes.
unset_case_analysis $test_mode
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 $test_mode
step_digest second_repair_design
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_buffers
step_digest second_hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_final_repair.rpt
bank_model 0
step_digest final_route
puts "global_route: placement violations [check_placement -verbose]"
estimate_parasitics -global_routing

# REPORT
set report [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
puts $report [format "setup_wns_slow_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $report [format "setup_tns_slow_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $report [format "hold_wns_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_summary.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
