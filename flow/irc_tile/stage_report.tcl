# Slack at each corner after a stage
proc report_stage { stage } {
  set file $::env(REPORTS_DIR)/${stage}_slack.txt
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach line $lines { puts $line }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  report_clock_latency -scenes slow -digits 1 >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_design_area
}
