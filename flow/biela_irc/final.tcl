# Slack on the extracted wires
# The final report reads its SPEF once for every corner, which leaves the fast corner's hold a few
# ps off, so we read it again for each corner alone.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
puts "6_final setup (worst corner):"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "6_final hold (worst corner):"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $::env(REPORTS_DIR)/6_final_hold_paths.txt
report_design_area
