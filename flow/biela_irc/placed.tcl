# Setup repair and figures after placement
# We repair setup here already, so that the long routes to the far tiles
# get their buffers before the tree is built on top of them.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/report.tcl
report_stage 3_5_place_dp
