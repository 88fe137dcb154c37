# biela_irc in the stock flow, from the synthesized netlist
export PLATFORM = asap7
export DESIGN_NAME = biela_irc
export DESIGN_NICKNAME = biela_irc
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Views of the tile and the SRAM
TILE_VIEWS ?= $(PROJECT_DIR)/build/irc_tile/views
export TILE_LEF = $(TILE_VIEWS)/irc_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEWS)/irc_tile_slow.lib
export TILE_FAST_LIB = $(TILE_VIEWS)/irc_tile_fast.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)

# GDS of the tile from its own build; the SRAMs have none
TILE_GDS ?= $(PROJECT_DIR)/build/irc_tile/flow/results/asap7/irc_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
export VERILOG_FILES = $(TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/biela_irc.func.sdc
# scan_en is timed, with the bound that the constraints give it in the flow,
# so that repair buffers its net to every scan flop and the shift paths get
# hold repair. Held at 0 by case analysis, its net would keep all its loads.
export SCAN_ENABLE_TIMED = 1
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# Floorplan
# The die follows from the tile's abstract, so we derive it on every run.
export TOP_FLOORPLAN_TCL = $(TOP_FLOORPLAN)/floorplan.tcl
export TOP_FLOORPLAN_MK = $(TOP_FLOORPLAN)/floorplan.mk
include $(TOP_FLOORPLAN_MK)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_PLAN = $(PROJECT_DIR)/flow/biela_irc/spares.txt

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export TOP_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
# Derived in Biela-IRC constraints, section Hold repair margin
export HOLD_SLACK_MARGIN = 8
# Derived in Biela-IRC constraints, section Setup repair margin
export TOP_SETUP_MARGIN = 110
export TOP_CLOCK_PORT = clk
export TOP_REGISTER_CLOCK_PORT = clk_reg
export TOP_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TOP_QUAD_CELL = BUFx16f_ASAP7_75t_L
export TOP_LEAF_CELL = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_DELAY_CELL = BUFx12f_ASAP7_75t_L
export TOP_DELAY_CELL = BUFx4_ASAP7_75t_R
export TOP_SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_L
export TOP_STRIP_DELAY_STAGES = 8

# Clock targets at SS (ps): the middle of the top's share to the tile pins,
# and the strip registers' mean arrival. The strip's target is judged on placement
# estimates, and after routing its registers arrived 33 ps later than estimated,
# up to 602 ps against the 595 ps that every flop must meet, so it aims 20 ps below
# the tile registers' mean of 540 ps.
export TOP_TILE_ARRIVAL = 310
export TOP_STRIP_ARRIVAL = 520

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mesh_rc.tcl
