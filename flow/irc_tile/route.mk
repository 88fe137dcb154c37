# irc_tile routing and finishing, on top of the clock tree settings
include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export HOLD_DELAY_CELL = BUFx2_ASAP7_75t_SL
export HOLD_END_MARGIN = 8
export HOLD_SETUP_ROOM = 20

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
