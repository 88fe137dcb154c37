# Spare cells, fixed once legalized
source $::env(PROJECT_DIR)/flow/spares.tcl
spare_fix

# Port buffers
# Sign-off wants a buffer between every port and its logic, and setup repair took out the input
# buffer of wgt_tready, the worst setup path, in one build. Each port's own buffer is kept from
# here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "placed: $kept port buffers kept"

# Setup repair and figures after placement
# We repair setup here already, so that the long routes to the far tiles
# get their buffers before the tree is built on top of them. The repair aims
# at the margin derived in Biela-IRC constraints, section Setup repair margin.
repair_timing_helper -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/report.tcl
report_stage 3_5_place_dp
