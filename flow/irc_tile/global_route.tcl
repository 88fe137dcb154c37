# Hold ends and slack on the global routes
source $::env(STAGE_REPORT_TCL)
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/hold_ends.tcl
report_stage 5_1_grt
