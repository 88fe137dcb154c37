# Placement figures
source $::env(FLOW_DIR)/report.tcl
report_stage 3_5_place_dp
