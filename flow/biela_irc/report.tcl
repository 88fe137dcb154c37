# Slack and a DEF of the stage
proc report_stage { stage { wires placement } } {
  estimate_parasitics -$wires
  puts "$stage setup (worst corner):"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "$stage hold (worst corner):"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_design_area
  write_def $::env(RESULTS_DIR)/$stage.def
}
