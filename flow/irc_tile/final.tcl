# Slack on the extracted wires
# The final report reads its SPEF once for every corner, which leaves the fast corner's hold a
# few ps off, so we read it again for each corner alone.
source $::env(STAGE_REPORT_TCL)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
