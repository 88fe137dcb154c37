# biela_irc routing, on top of the placement and clock tree settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
