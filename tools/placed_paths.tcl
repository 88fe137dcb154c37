# Worst late paths of the placed design, by register, for triage of the RTL
report_failing_paths -format tsv -slack_max 60 -max_count 60 -scene slow -file $::env(REPORTS_DIR)/3_3_place_gp_paths.tsv
