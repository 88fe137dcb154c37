# irc_tile clock tree, on top of the placement settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree is bounded to 40 ps of skew, half the specification's limit, so that routing and the
# root delay line keep it inside. The slew aim keeps the typical corner's clock pins under 60 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 20 -max_skew 40 -max_slew 55 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TILE_SDC_FILE = $(PROJECT_DIR)/constraints/irc_tile.func.sdc
export TILE_CLOCK_PORT = clk
export TILE_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export TILE_CLOCK_LATENCY = 230
export STAGE_REPORT_TCL = $(FLOW_DIR)/stage_report.tcl

# Timing repair after the tree
# Derived in Biela-IRC constraints, section Hold repair margin
export HOLD_SLACK_MARGIN = 8
