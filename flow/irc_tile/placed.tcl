# Placed timing at the slow corner, and the placed design as DEF and Verilog
set timing $::env(REPORTS_DIR)/3_3_place_gp_timing.txt
puts "placed: worst setup slack, total negative slack (ps)"
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance} -digits 1 >> $timing

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
source_env_var_if_exists PLACED_TOOL_TCL
