# irc_tile in the stock flow, from the synthesized netlist
export PLATFORM = asap7
export DESIGN_NAME = irc_tile
export DESIGN_NICKNAME = irc_tile
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Synthesis
export VERILOG_FILES = $(TILE_NETLIST)
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/irc_tile.func.sdc
export SCAN_ENABLE_TIMED = 1
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# Floorplan
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export TILE_SIDE_STEP = 0.27
# The outline stays at its size of the RTL freeze, 58% of the netlist of then, so that the top's
# floorplan and the hand-off outline hold.
export TILE_SIDE = 83.16
include $(TILE_FLOORPLAN)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export RAIL_WIDTH = 0.018
export STRAP_LAYER = M5
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 6.912
export STRAP_OFFSET = 3.456
export SUPPLY_LAYER = M6
export SUPPLY_WIDTH = 0.288
export SUPPLY_SPACING = 0.096
export SUPPLY_PITCH = 5.4
export SUPPLY_OFFSET = 0.513

# Pins
# Each pair is a north pin prefix and its south partner's.
export PIN_PARTNERS = bc_out_:bc_in_ rt_in_:rt_out_ scan_in:scan_out
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl
export PIN_LAYER_EDGE = M5
export PIN_LAYER_SIDE = M4
export PIN_PITCH = 0.192
export PIN_STRAP_CLEARANCE = 0.144
export PIN_LENGTH = 0.192
export SIDE_PIN_SPACING = 0.384

# Scan
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export SPARE_PLAN = $(PROJECT_DIR)/flow/irc_tile/spares.txt

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Edge inputs whose buffers stand beside their pins
export EDGE_INPUT_BUFFERED = bc_in_* rt_in_*
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
