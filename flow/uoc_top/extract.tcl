source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# EXTRACTION
# The final stage's extraction alone, for the repair that follows it: the
# same supply connection, obstruction removal and rules, without the final
# stage's databases, grid analysis and reports.
set_propagated_clock [all_clocks]
global_connect
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
