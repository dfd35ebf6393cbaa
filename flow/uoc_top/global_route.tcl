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

# PIN ACCESS
pin_access

# FIRST ROUTE
bank_model 1
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
bank_model 0
estimate_parasitics -global_routing

# REPAIR
# Slew and capacitance on the routes' parasitics, then hold and setup as
# after the tree.
set_dont_use $::env(DONT_USE_CELLS)
# The extraction after detailed routing read up to 2.7 times the slew that
# these estimates gave, on 349 pins of run top-15, and the repair after
# routing cannot add buffers, so slew and capacitance are repaired here with
# margins of 30% and 20%. The 49 pins left in run top-16 were mostly on wires
# of 100 to 135 um driven by a BUFx3, so no wire may be longer than 100 um,
# a little more than a bank's height, which the north and south ports cross.
#
# test_mode is held at 0 by the flow's constraints, so buffer_ports and
# repair_design passed its net by, and the port drove three gates across the
# east end unbuffered (0.47 ns of slew in run top-17). It gets a port buffer,
# and the case analysis is lifted while repair_design runs.
# insert_buffer legalizes its buffer and stops with a floating-point
# exception until the legalizer's grid exists, so the placement is legalized
# first, which moves nothing.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
detailed_placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 $test_mode
source flow/common/repair_after_tree.tcl

# FINAL ROUTE
bank_model 1
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
bank_model 0
estimate_parasitics -global_routing

# REPAIR ON THE FINAL ROUTE
# The final route detours some nets around the crossbar that the first route
# took straight. In run top-17, crossbar and bank response nets with 50 um
# between their pins were routed 180 to 200 um long, up to M7, and reached
# 0.51 ns of slew at SS. Slew and capacitance are repaired once more on this
# route, with hold after them, and only the changed nets are routed again.
unset_case_analysis $test_mode
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 $test_mode
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_buffers
bank_model 1
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_final_repair.rpt
bank_model 0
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
