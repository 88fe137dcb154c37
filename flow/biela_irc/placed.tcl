# Global placement figures
source $::env(FLOW_DIR)/report.tcl
report_stage 3_3_place_gp
