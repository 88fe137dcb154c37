# Biela-IRC builds
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci check-placed-tile synth-tile place-tile route-tile gds-tile views-tile check-tile image-tile equiv-tile early-tile synth-top early-top check-floorplan check-floorplan-top

TOOLS_DIR := $(CURDIR)/tools
PYTHON := python3
BUILD := build
comma := ,
space := $(subst ,, )
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')
include tools/tools.mk

# content_hash(stamp, files, prerequisites): the stamp changes only when the files' content does,
# so that a stage is redone for a new input and not for a new date.
define content_hash
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(2)"; cat $(2) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# elapsed(label, command): runs the command and prints its time
elapsed = start=$$(date +%s); $(2); status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; exit $$status

# Tile
TILE_FILES ?= $(call design_list,irc_tile,files)
TILE_BUILD ?= $(BUILD)/irc_tile
TILE_SDC := constraints/irc_tile.func.sdc
TILE_CONFIG := flow/irc_tile/config.mk
TILE_CTS_CONFIG := flow/irc_tile/cts.mk
TILE_ROUTE_CONFIG := flow/irc_tile/route.mk
TILE_CTS_SCRIPTS := $(addprefix flow/irc_tile/,clock_tree.tcl post_cts.tcl stage_report.tcl)
TILE_ROUTE_SCRIPTS := $(addprefix flow/irc_tile/,route_layers.tcl global_route.tcl hold_ends.tcl final.tcl)
TILE_SCRIPTS := $(filter-out $(TILE_CTS_SCRIPTS) $(TILE_ROUTE_SCRIPTS) flow/irc_tile/views.tcl,$(wildcard flow/irc_tile/*.tcl)) flow/spares.tcl flow/irc_tile/spares.txt
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/irc_tile.v
TILE_FLOORPLAN := $(TILE_BUILD)/floorplan.mk
TILE_FLOW := $(abspath $(TILE_BUILD))/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/irc_tile/base
TILE_REPORTS := $(TILE_FLOW)/reports/asap7/irc_tile/base
TILE_PLACED := $(TILE_BUILD)/placed.def
TILE_PLACED_NETLIST := $(TILE_BUILD)/placed.v
TILE_STAMPS := $(TILE_BUILD)/stamps
CELL_LEF := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis
$(eval $(call content_hash,$(TILE_STAMPS)/synth.hash,$(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk))
$(TILE_NETLIST): $(TILE_STAMPS)/synth.hash
	@test -n "$(TILE_FILES)" || { echo "synth-tile: designs/irc_tile.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of irc_tile,$(call synth_run,irc_tile,$(abspath $(TILE_FILES)),$(TILE_SDC),$@.new,$(TILE_SYNTH)/stages,,) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; false; })
	@grep -h "cells, .* registers" $(TILE_SYNTH)/synth.log
	$(PYTHON) scripts/cell_mix.py --netlist $@.new --top irc_tile --max-slvt 35 | tee $(TILE_SYNTH)/cell_mix.txt
	@mv $@.new $@

synth-tile: $(TILE_NETLIST)

# Floorplan outline
$(eval $(call content_hash,$(TILE_STAMPS)/floorplan.hash,$(TILE_NETLIST) $(TILE_CONFIG) flow/irc_tile/floorplan.py,$(TILE_NETLIST)))
$(TILE_FLOORPLAN): $(TILE_STAMPS)/floorplan.hash
	$(PYTHON) flow/irc_tile/floorplan.py --config $(TILE_CONFIG) --netlist $(TILE_NETLIST) --lef $(CELL_LEF) --output $@

# Placement
# Each stage's stamp clears the flow's databases from that stage on, and the flow restarts there.
$(eval $(call content_hash,$(TILE_STAMPS)/flow-synth.hash,$(TILE_NETLIST) $(TILE_SDC),$(TILE_NETLIST)))
$(eval $(call content_hash,$(TILE_STAMPS)/flow-floorplan.hash,$(TILE_FLOORPLAN) $(TILE_CONFIG) $(TILE_SCRIPTS) tools/tools.mk tools/flow_platform.tcl tools/timer.tcl,$(TILE_FLOORPLAN)))

$(TILE_STAMPS)/flow-synth.restart: $(TILE_STAMPS)/flow-synth.hash
	rm -rf $(TILE_RESULTS)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	touch $@

$(TILE_STAMPS)/flow-floorplan.restart: $(TILE_STAMPS)/flow-floorplan.hash $(TILE_STAMPS)/flow-synth.restart
	rm -f $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	touch $@

$(TILE_PLACED): $(TILE_STAMPS)/flow-floorplan.restart
	@mkdir -p $(TILE_FLOW)
	@$(call elapsed,flow of irc_tile to global placement,$(FLOW_MAKE) -C $(TILE_FLOW) \
	    DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_FLOW) \
	    TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_FLOORPLAN=$(abspath $(TILE_FLOORPLAN)) \
	    DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
	    -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc \
	    $(abspath $(TILE_RESULTS))/3_3_place_gp.odb > $(TILE_BUILD)/flow.log 2>&1 || { tail -30 $(TILE_BUILD)/flow.log; false; })
	cp $(TILE_RESULTS)/3_3_place_gp.v $(TILE_PLACED_NETLIST)
	cp $(TILE_RESULTS)/3_3_place_gp.def $@
	@cat $(TILE_REPORTS)/3_3_place_gp_timing.txt | head -12

place-tile: $(TILE_PLACED)

# Clock tree and routing
# These stages read route.mk, which takes in cts.mk and the placement settings. As above, each
# stamp clears the flow's databases from its own stage on.
TILE_ROUTED := $(TILE_RESULTS)/5_route.odb
TILE_GDS := $(TILE_RESULTS)/6_final.gds
TILE_FINAL_DEF := $(TILE_RESULTS)/6_final.def
TILE_BACKEND_MAKE = $(FLOW_MAKE) -C $(TILE_FLOW) \
    DESIGN_CONFIG=$(abspath $(TILE_ROUTE_CONFIG)) WORK_HOME=$(TILE_FLOW) \
    TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_FLOORPLAN=$(abspath $(TILE_FLOORPLAN)) \
    DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
    -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

$(eval $(call content_hash,$(TILE_STAMPS)/flow-cts.hash,$(TILE_CTS_CONFIG) $(TILE_CTS_SCRIPTS),$(TILE_PLACED)))
$(eval $(call content_hash,$(TILE_STAMPS)/flow-route.hash,$(TILE_ROUTE_CONFIG) $(TILE_ROUTE_SCRIPTS),$(TILE_PLACED)))

$(TILE_STAMPS)/flow-cts.restart: $(TILE_STAMPS)/flow-cts.hash
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	touch $@

$(TILE_STAMPS)/flow-route.restart: $(TILE_STAMPS)/flow-route.hash $(TILE_STAMPS)/flow-cts.restart
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	touch $@

$(TILE_ROUTED): $(TILE_PLACED) $(TILE_STAMPS)/flow-route.restart
	@$(call elapsed,flow of irc_tile to detailed route,$(TILE_BACKEND_MAKE) $(abspath $@) \
	    > $(TILE_BUILD)/route.log 2>&1 || { tail -30 $(TILE_BUILD)/route.log; false; })
	@head -2 -q $(TILE_REPORTS)/4_1_cts_slack.txt $(TILE_REPORTS)/5_1_grt_slack.txt
	@grep -h "Number of violations" $(TILE_FLOW)/logs/asap7/irc_tile/base/5_2_route.log | tail -1

route-tile: $(TILE_ROUTED)

$(TILE_GDS): $(TILE_ROUTED)
	@$(call elapsed,flow of irc_tile to GDS,$(TILE_BACKEND_MAKE) $(abspath $@) \
	    > $(TILE_BUILD)/gds.log 2>&1 || { tail -30 $(TILE_BUILD)/gds.log; false; })
	@head -2 $(TILE_REPORTS)/6_final_slack.txt

gds-tile: $(TILE_GDS)

# Hand-off views
# Each Liberty view is written in a session of its own corner, since with several loaded every
# view takes the slow clock-to-output. A driving cell on the clock port would be counted into
# every arc of the model, so the views' SDC leaves out set_driving_cell.
TILE_VIEWS_DIR := $(TILE_BUILD)/views
TILE_CORNERS := slow typical fast
$(TILE_VIEWS_DIR)/irc_tile.lef: $(TILE_GDS) $(TILE_SDC) flow/irc_tile/views.tcl tools/timer.tcl
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(@D)/irc_tile.sdc
	for corner in $(TILE_CORNERS); do \
	    PLATFORM_DIR=$(ASAP7) TILE_CORNER=$$corner TILE_RESULTS=$(abspath $(TILE_RESULTS)) \
	    TILE_VIEWS=$(abspath $(@D)) TIMER_TOOL_TCL=$(TIMER_TOOL_TCL) $(PNR) flow/irc_tile/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/pin_match.py --lef $@ --rtl rtl/irc_tile.sv --top irc_tile --def $(TILE_FINAL_DEF) --config $(TILE_CONFIG)

views-tile: $(TILE_VIEWS_DIR)/irc_tile.lef

# Targets that sign-off does not measure: clock latency and skew, SLVT share and utilization
check-tile: $(TILE_GDS)
	@mkdir -p $(TILE_BUILD)/check
	for corner in $(TILE_CORNERS); do \
	    PLATFORM_DIR=$(ASAP7) LEVEL_CORNER=$$corner LEVEL_ODB=$(abspath $(TILE_RESULTS))/6_final.odb LEVEL_WORK=$(abspath $(TILE_BUILD))/check \
	    LEVEL_SDC=$(abspath $(TILE_SDC)) LEVEL_CLOCK=clk LATENCY_MIN=200 LATENCY_MAX=260 SKEW_MAX=80 \
	    $(PNR) scripts/clock_latency.tcl 2>&1 | grep "^clock_latency" || exit 1; \
	done
	$(PYTHON) scripts/cell_mix.py --netlist $(TILE_RESULTS)/6_final.v --top irc_tile --max-slvt 35 \
	    --def $(TILE_FINAL_DEF) --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEF)

# Layout picture
image-tile: $(TILE_GDS)
	scripts/layout_image.sh $(TILE_FINAL_DEF) doc/images/irc_tile.png

# Floorplan and scan targets
check-floorplan: $(TILE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --config $(TILE_CONFIG) --def $(TILE_PLACED) --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEF)

# Equivalence of the placed netlist with the RTL
# Scan outputs are not compared and scan_en is held at 0, as in functional operation.
TILE_EQUIV := $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(TILE_BUILD))/equiv
$(eval $(call content_hash,$(TILE_STAMPS)/equiv.hash,$(TILE_FILES) $(TILE_PLACED_NETLIST) tools/equiv_job.yaml tools/tools.mk,$(TILE_PLACED)))
$(TILE_BUILD)/equiv.pass: $(TILE_STAMPS)/equiv.hash
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/in
	$(SYNTH_REF) --top irc_tile $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(TILE_EQUIV)/in/findings.txt -o $(TILE_EQUIV)/in/reference.v $(abspath $(TILE_FILES)) > $(TILE_EQUIV)/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py --ports scan_out --input $(TILE_PLACED_NETLIST) --output $(TILE_EQUIV)/in/placed.v
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	$(call equiv_job,$(TILE_EQUIV),irc_tile,in/reference.v,in/placed.v,in/stages)
	@cd $(TILE_EQUIV) && $(call elapsed,equivalence of irc_tile,$(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; false; })
	@tail -3 $(TILE_EQUIV)/run.log
	touch $@

equiv-tile: $(TILE_BUILD)/equiv.pass

# Early sign-off on the placed tile
early-tile: $(TILE_PLACED)
	signoff run signoff/irc_tile.toml --early $(TILE_PLACED)

# Top
TOP_FILES ?= $(call design_list,biela_irc,files)
TOP_BUILD ?= $(BUILD)/top
TOP_SDC := constraints/biela_irc.func.sdc
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/biela_irc.v
TOP_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# The tiles and the SRAMs are black boxes in the top's synthesis.
$(eval $(call content_hash,$(TOP_BUILD)/stamps/synth.hash,$(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.hash
	@test -n "$(TOP_FILES)" || { echo "synth-top: designs/biela_irc.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of biela_irc,$(call synth_run,biela_irc,$(abspath $(TOP_FILES)),$(TOP_SDC),$@.new,$(TOP_SYNTH)/stages,irc_tile fakeregfile_128x64,$(TOP_MACRO_LIBS)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; false; })
	@grep -h "cells, .* registers" $(TOP_SYNTH)/synth.log
	$(PYTHON) scripts/cell_mix.py --netlist $@.new --top biela_irc --max-slvt 35 | tee $(TOP_SYNTH)/cell_mix.txt
	@mv $@.new $@

synth-top: $(TOP_NETLIST)

early-top: $(TOP_NETLIST)
	signoff run signoff/biela_irc.toml --early $(TOP_NETLIST)

# Top layout
.PHONY: place-top cts-top route-top gds-top image-top tile-views
TOP_LAYOUT := $(BUILD)/biela_irc
TOP_CONFIG := flow/biela_irc/config.mk

# The tile enters as its abstract: LEF, and Liberty at each corner, from the
# tile's hand-off views. For an early run, TILE_VIEWS=$(TOP_LAYOUT)/tile_views
# takes preliminary ones written from the tile's placed database.
TILE_VIEWS ?= $(TILE_VIEWS_DIR)
TOP_VIEWS := $(addprefix $(TILE_VIEWS)/,irc_tile.lef irc_tile_slow.lib irc_tile_fast.lib)
$(eval $(call content_hash,$(TOP_LAYOUT)/stamps/tile-views.hash,$(TILE_PLACED) flow/biela_irc/tile_views.tcl tools/timer.tcl,$(TILE_PLACED)))
$(TOP_LAYOUT)/tile_views/irc_tile.lef: $(TOP_LAYOUT)/stamps/tile-views.hash
	@mkdir -p $(@D)
	for corner in slow fast; do \
	    PLATFORM_DIR=$(ASAP7) TILE_CORNER=$$corner TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb TILE_VIEWS=$(abspath $(@D)) TIMER_TOOL_TCL=$(TIMER_TOOL_TCL) \
	    $(PNR) flow/biela_irc/tile_views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

tile-views: $(TOP_LAYOUT)/tile_views/irc_tile.lef

TOP_TREE_TOOL_TCL := $(TOOLS_DIR)/top_tree.tcl
TOP_ROUTE_TOOL_TCL := $(TOOLS_DIR)/top_route.tcl
TOP_CTS_SCRIPTS := $(addprefix flow/biela_irc/,clock_tree.tcl post_cts.tcl) tools/top_tree.tcl
TOP_ROUTE_CONFIG := flow/biela_irc/route.mk
TOP_ROUTE_SCRIPTS := $(addprefix flow/biela_irc/,route_layers.tcl global_route.tcl) tools/top_route.tcl
TOP_FINAL_SCRIPTS := flow/biela_irc/final.tcl
TOP_SCRIPTS := $(filter-out $(TOP_CTS_SCRIPTS) $(TOP_ROUTE_SCRIPTS) $(TOP_FINAL_SCRIPTS) flow/biela_irc/tile_views.tcl,$(wildcard flow/biela_irc/*.tcl)) flow/spares.tcl flow/biela_irc/spares.txt
TOP_FLOORPLAN := $(TOP_LAYOUT)/floorplan
TOP_FLOW := $(abspath $(TOP_LAYOUT))/flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/biela_irc/base
TOP_LOGS := $(TOP_FLOW)/logs/asap7/biela_irc/base
TOP_STAMPS := $(TOP_LAYOUT)/stamps
TOP_PLACED := $(TOP_LAYOUT)/placed.def
TOP_CLOCKED := $(TOP_LAYOUT)/clocked.def
TOP_THREADS := 4
top_flow_make = $(FLOW_MAKE) -C $(TOP_FLOW) NUM_CORES=$(TOP_THREADS) \
    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(TOP_FLOW) \
    TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_FLOORPLAN=$(abspath $(TOP_FLOORPLAN)) \
    TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_GDS=$(abspath $(TILE_GDS)) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
    TOP_TREE_TOOL_TCL=$(TOP_TREE_TOOL_TCL) TOP_ROUTE_TOOL_TCL=$(TOP_ROUTE_TOOL_TCL) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOW_MAKE = $(call top_flow_make,$(TOP_CONFIG))

# Floorplan figures from the tile's abstract and the netlist's cell area
$(eval $(call content_hash,$(TOP_STAMPS)/floorplan.hash,$(TILE_VIEWS)/irc_tile.lef $(TILE_CONFIG) $(TOP_NETLIST) flow/biela_irc/floorplan.py,$(TILE_VIEWS)/irc_tile.lef $(TOP_NETLIST)))
$(TOP_FLOORPLAN)/floorplan.mk: $(TOP_STAMPS)/floorplan.hash
	@mkdir -p $(@D)
	$(PYTHON) flow/biela_irc/floorplan.py --tile-lef $(TILE_VIEWS)/irc_tile.lef \
	    --sram-lef $(ASAP7)/lef/fakeregfile_128x64.lef --tile-config $(TILE_CONFIG) \
	    --netlist $(TOP_NETLIST) --cell-lef $(CELL_LEF) \
	    --tcl $(TOP_FLOORPLAN)/floorplan.tcl --make $@ --table

# Placement
# As for the tile, each stamp clears the flow's databases from its stage on.
$(eval $(call content_hash,$(TOP_STAMPS)/flow-synth.hash,$(TOP_NETLIST) $(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call content_hash,$(TOP_STAMPS)/flow-floorplan.hash,$(TOP_FLOORPLAN)/floorplan.mk $(TOP_FLOORPLAN)/floorplan.tcl $(TOP_VIEWS) $(TOP_CONFIG) $(TOP_SCRIPTS) tools/tools.mk tools/flow_platform.tcl tools/timer.tcl,$(TOP_FLOORPLAN)/floorplan.mk))

$(TOP_STAMPS)/flow-synth.restart: $(TOP_STAMPS)/flow-synth.hash
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	touch $@

$(TOP_STAMPS)/flow-floorplan.restart: $(TOP_STAMPS)/flow-floorplan.hash $(TOP_STAMPS)/flow-synth.restart
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_RESULTS)/4_*
	touch $@

$(TOP_PLACED): $(TOP_STAMPS)/flow-floorplan.restart
	@mkdir -p $(TOP_FLOW)
	@$(call elapsed,flow of biela_irc to placement,$(TOP_FLOW_MAKE) $(TOP_RESULTS)/3_place.odb \
	    > $(TOP_LAYOUT)/flow.log 2>&1 || { tail -30 $(TOP_LAYOUT)/flow.log; false; })
	cp $(TOP_RESULTS)/3_5_place_dp.def $@
	@grep -h -A2 "setup (worst\|hold (worst" $(TOP_LOGS)/3_5_place_dp.log

place-top: $(TOP_PLACED)

# Clock tree
# A change to the tree's scripts alone restarts the flow at the tree.
$(eval $(call content_hash,$(TOP_STAMPS)/flow-cts.hash,$(TOP_CTS_SCRIPTS),$(TOP_PLACED)))
$(TOP_STAMPS)/flow-cts.restart: $(TOP_STAMPS)/flow-cts.hash $(TOP_PLACED)
	rm -f $(TOP_RESULTS)/4_*
	touch $@

$(TOP_CLOCKED): $(TOP_STAMPS)/flow-cts.restart
	@$(call elapsed,clock tree of biela_irc,$(TOP_FLOW_MAKE) $(TOP_RESULTS)/4_cts.odb \
	    > $(TOP_LAYOUT)/cts.log 2>&1 || { tail -30 $(TOP_LAYOUT)/cts.log; false; })
	cp $(TOP_RESULTS)/4_1_cts.def $@
	@grep -h "Tile clock pins\|Strip registers\|SRAM clock" $(TOP_LOGS)/4_1_cts.log
	@grep -h -A2 "setup (worst\|hold (worst" $(TOP_LOGS)/4_1_cts.log

cts-top: $(TOP_CLOCKED)

# Routing
# These stages read route.mk, which takes in config.mk. A change to the routing settings alone
# restarts the flow at global route.
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb
TOP_ROUTE_MAKE = $(call top_flow_make,$(TOP_ROUTE_CONFIG))
$(eval $(call content_hash,$(TOP_STAMPS)/flow-route.hash,$(TOP_ROUTE_CONFIG) $(TOP_ROUTE_SCRIPTS),$(TOP_CLOCKED)))
$(TOP_STAMPS)/flow-route.restart: $(TOP_STAMPS)/flow-route.hash $(TOP_CLOCKED)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	touch $@

$(TOP_ROUTED): $(TOP_STAMPS)/flow-route.restart
	@$(call elapsed,routing of biela_irc,$(TOP_ROUTE_MAKE) $(abspath $@) \
	    > $(TOP_LAYOUT)/route.log 2>&1 || { tail -30 $(TOP_LAYOUT)/route.log; false; })
	@grep -h -A2 "setup (worst\|hold (worst" $(TOP_LOGS)/5_1_grt.log
	@grep -h "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1

route-top: $(TOP_ROUTED)

# Fill, final report and GDS
# The tile's GDS is merged in as its own build left it, and the SRAMs have none. A change to the
# final report's script alone restarts the flow there.
TOP_GDS := $(TOP_RESULTS)/6_final.gds
TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
$(eval $(call content_hash,$(TOP_STAMPS)/flow-final.hash,$(TOP_FINAL_SCRIPTS),$(TOP_ROUTED)))
$(TOP_STAMPS)/flow-final.restart: $(TOP_STAMPS)/flow-final.hash $(TOP_ROUTED)
	rm -f $(TOP_RESULTS)/6_*
	touch $@

$(TOP_GDS): $(TOP_STAMPS)/flow-final.restart
	@test -s $(TILE_GDS) || { echo "gds-top: the tile has no GDS at $(TILE_GDS)"; exit 1; }
	@$(call elapsed,final stages of biela_irc,$(TOP_ROUTE_MAKE) $(abspath $@) \
	    > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -30 $(TOP_LAYOUT)/gds.log; false; })
	@grep -h -A2 "setup (worst\|hold (worst" $(TOP_LOGS)/6_report.log

gds-top: $(TOP_GDS)

image-top: $(TOP_GDS)
	scripts/layout_image.sh $(TOP_FINAL_DEF) doc/images/biela_irc.png $(TILE_VIEWS)/irc_tile.lef $(ASAP7)/lef/fakeregfile_128x64.lef

# Floorplan targets of the top, on its placed DEF
# The sign-off configuration's feed points must be the bump map made from these columns over the
# floorplan's die.
BUMP_MAP_ARGS := --column VDD 7.68 --column VSS 25.08
check-floorplan-top: $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level top --config $(TOP_CONFIG) --def $(TOP_PLACED) \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEF) $(ASAP7)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/irc_tile.lef
	$(PYTHON) scripts/bump_map.py --die $$(sed -n 's/^export DIE_AREA = 0 0 //p' $(TOP_FLOORPLAN)/floorplan.mk) \
	    $(BUMP_MAP_ARGS) --def $(TOP_PLACED) > $(TOP_BUILD)/bump_map.txt
	@while read -r line; do grep -qxF "$$line" signoff/biela_irc.toml \
	    || { echo "bump_map: FAIL signoff/biela_irc.toml lacks the line of $${line%% =*}"; exit 1; }; done < $(TOP_BUILD)/bump_map.txt
	@echo "bump_map: pass, $$(grep -o '"M9"' $(TOP_BUILD)/bump_map.txt | wc -l) feed points as configured"

# Scan shift simulation
# The top's bench takes each tile from the tile's own netlist, the routed one once it exists.
.PHONY: scan-sim-tile scan-sim-top
SCAN_BUILD := $(BUILD)/scan
CHECK_THREADS := 4
TILE_ROUTED_NETLIST := $(TILE_RESULTS)/6_final.v
TILE_MODEL_NETLIST = $(firstword $(wildcard $(TILE_ROUTED_NETLIST)) $(TILE_PLACED_NETLIST))
scan_shift = $(PYTHON) scripts/scan_shift.py --cells $(ASAP7)/verilog/stdcell --simulator $(SCAN_SIM) --threads $(CHECK_THREADS)

scan-sim-tile: $(TILE_PLACED)
	$(scan_shift) --netlist $(TILE_PLACED_NETLIST) --top irc_tile --chains 4 --work $(SCAN_BUILD)/irc_tile/placed
	$(if $(wildcard $(TILE_ROUTED_NETLIST)),$(scan_shift) --netlist $(TILE_ROUTED_NETLIST) --top irc_tile --chains 4 \
	    --work $(SCAN_BUILD)/irc_tile/routed,@echo "scan-sim-tile: no routed netlist of the tile yet")

# The top runs on its final netlist, with each tile's own netlist inside.
scan-sim-top: $(TOP_GDS)
	$(scan_shift) --netlist $(TOP_FINAL_NETLIST) --top biela_irc --chains 17 --model $(TILE_MODEL_NETLIST) \
	    --behaviour tb/models/fakeregfile_128x64.sv --work $(SCAN_BUILD)/biela_irc/routed

# Placed-design checks: constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supplies
SLOW_CELL_LIBS := $(wildcard $(foreach vt,RVT LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef

check-placed-tile: $(TILE_PLACED)
	$(PYTHON) scripts/check_placed.py --pnr "$(PNR)" --def $(TILE_PLACED) --sdc $(TILE_SDC) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) --lib $(SLOW_CELL_LIBS) --log $(TILE_BUILD)/check_placed.log

# Continuous integration
# The steps run in three lanes side by side, at pinned thread counts that add up to the machine's
# 15 cores: the top's bench and mutants, the tile's bench and the fast checks, and the tile's
# placement with the checks that read it.
# Each step's log is printed whole once every lane is done, and the last line counts them.
CI := $(BUILD)/ci
CI_LANE_TOP := bench-top
CI_LANE_TILE := bench-tile model units status-benches reset-xprop step-time
CI_LANE_LAYOUT := place-tile check-placed-tile check-floorplan equiv-tile early-tile early-top reg-file-mutants
CI_STEPS := $(CI_LANE_TOP) $(CI_LANE_TILE) $(CI_LANE_LAYOUT)
CI_TOP_THREADS ?= 8
CI_TILE_THREADS ?= 3
CI_LAYOUT_THREADS ?= 4

ci-model:
	$(PYTHON) model/test_model.py
ci-units:
	bash tb/unit/run_unit.sh 20000 1
	bash tb/unit/run_periph.sh
ci-bench-top:
	signoff run signoff/biela_irc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI)/signoff_top
ci-bench-tile:
	signoff run signoff/irc_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI)/signoff_tile
ci-step-time: bench-step-time
ci-status-benches: status-benches
ci-reg-file-mutants:
	$(MAKE) --no-print-directory reg-file-mutants REG_FILE_MUTANT_SEEDS="1 2"
ci-place-tile: place-tile
ci-check-placed-tile: check-placed-tile
ci-check-floorplan: check-floorplan
ci-equiv-tile: equiv-tile
ci-early-tile: early-tile
ci-early-top: early-top
ci-reset-xprop:
	bash scripts/reset_xprop.sh

# ci_lane(steps, threads): runs the steps in order and leaves each one's log and status
define ci_lane
for step in $(1); do \
    if $(MAKE) --no-print-directory THREADS=$(2) ci-$$step > $(CI)/$$step.log 2>&1; then \
        echo passed > $(CI)/$$step.status; \
    else \
        echo failed > $(CI)/$$step.status; \
    fi; \
done
endef

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	( $(call ci_lane,$(CI_LANE_TOP),$(CI_TOP_THREADS)) ) & \
	( $(call ci_lane,$(CI_LANE_TILE),$(CI_TILE_THREADS)) ) & \
	( $(call ci_lane,$(CI_LANE_LAYOUT),$(CI_LAYOUT_THREADS)) ) & \
	wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    cat $(CI)/$$step.log 2>/dev/null; \
	    if [ "$$(cat $(CI)/$$step.status 2>/dev/null)" = passed ]; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flat timing across the tiles
# Each mode and corner is timed twice in OpenSTA, flat with the tile's routed netlist and parasitics
# in every instance and on the tile's Liberty view, and the slack at every tile pin and at every
# endpoint reached through one is compared. The top's netlist and parasitics come from its final
# results, else are extracted afresh from its routed database. Until the top is routed they are
# estimated from its latest database with a clock tree, and the comparison fails on that.
# A flat session holds about 11 GB, so the pairs run one at a time by default, to hold flat timing
# to 11 GB beside the top's sign-off run in make signoff. Alone, FLAT_JOBS=2 halves the time.
.PHONY: flat-timing
FLAT_BUILD := $(BUILD)/flat
FLAT_CORNERS := slow typical fast
FLAT_MODES := func shift
FLAT_JOBS ?= 1
FLAT_THREADS ?= $(CHECK_THREADS)
FLAT_STA := sta -no_splash -no_init -threads $(FLAT_THREADS) -exit
FLAT_PAIRS := $(foreach mode,$(FLAT_MODES),$(addprefix flat-pair-$(mode).,$(FLAT_CORNERS)))
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
ifneq ($(wildcard $(TOP_FINAL_NETLIST)),)
FLAT_TOP_NETLIST := $(TOP_FINAL_NETLIST)
FLAT_TOP_SPEF := $(TOP_RESULTS)/6_final.spef
FLAT_TOP_BASIS := routed
else
FLAT_TOP_DB := $(firstword $(wildcard $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/4_cts.odb))
FLAT_TOP_PARASITICS := $(if $(findstring 5_route,$(FLAT_TOP_DB)),extracted,$(if $(findstring 5_1_grt,$(FLAT_TOP_DB)),global_routing,placement))
FLAT_TOP_NETLIST := $(FLAT_BUILD)/top/biela_irc.v
FLAT_TOP_SPEF := $(FLAT_BUILD)/top/biela_irc.spef
FLAT_TOP_BASIS := $(if $(findstring extracted,$(FLAT_TOP_PARASITICS)),routed,$(FLAT_TOP_PARASITICS)-estimate)-of-$(notdir $(FLAT_TOP_DB))

$(FLAT_TOP_SPEF): FORCE
	@test -n "$(FLAT_TOP_DB)" || { echo "flat-timing: the top has no database with a clock tree in $(TOP_RESULTS)"; exit 1; }
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7) NETLIST_DB=$(FLAT_TOP_DB) NETLIST_VERILOG=$(abspath $(FLAT_TOP_NETLIST)) \
	    NETLIST_SPEF=$(abspath $@) NETLIST_PARASITICS=$(FLAT_TOP_PARASITICS) $(call pnr_threads,$(CHECK_THREADS)) \
	    scripts/write_netlist.tcl > $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }
endif

# flat_run(view, mode, corner)
define flat_run
PLATFORM_DIR=$(ASAP7) FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=biela_irc \
FLAT_SDC=$(abspath constraints/biela_irc.$(2).sdc) \
FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) FLAT_TOP_BASIS=$(FLAT_TOP_BASIS) \
FLAT_TILE_NETLIST=$(abspath $(TILE_ROUTED_NETLIST)) FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
FLAT_TILE_VIEWS=$(abspath $(TILE_VIEWS_DIR)) FLAT_REPORT=$(abspath $(FLAT_BUILD))/$(2).$(3).$(1).txt \
FLAT_REFERENCE=$(abspath $(FLAT_BUILD))/$(2).$(3).model.txt \
$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(2).$(3).$(1).log 2>&1
endef

# A session that fails leaves no report, which the comparison then names. The flat session takes
# its port reference from the model report of its mode and corner, so the model session runs first.
flat-timing: $(FLAT_TOP_SPEF)
	@mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_PAIRS)
	$(PYTHON) scripts/flat_compare.py --reports $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	    --output $(FLAT_BUILD)/summary.txt

.PHONY: $(FLAT_PAIRS)
$(FLAT_PAIRS): flat-pair-%:
	@mode=$(basename $*); corner=$(patsubst .%,%,$(suffix $*)); \
	for view in model flat; do \
	    rm -f $(FLAT_BUILD)/$*.$$view.txt; \
	    $(call flat_run,$$view,$$mode,$$corner) && grep -h "^flat_timing" $(FLAT_BUILD)/$*.$$view.log \
	    || tail -5 $(FLAT_BUILD)/$*.$$view.log; \
	done

# Clock insertion delay and skew over the whole block
# The top is linked flat with every tile's routed netlist and parasitics, as for flat timing, and
# each corner is timed in a session of its own. The limits are the specification's.
.PHONY: block-latency
LATENCY_BUILD := $(BUILD)/latency
LATENCY_CORNERS := slow typical fast
BLOCK_INSERTION_MAX ?= 595
BLOCK_SKEW_MAX ?= 100
TILE_SKEW_MAX ?= 80

# latency_run(corner)
define latency_run
PLATFORM_DIR=$(ASAP7) FLAT_CORNER=$(1) FLAT_TOP=biela_irc FLAT_SDC=$(abspath $(TOP_SDC)) \
FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) FLAT_TOP_BASIS=$(FLAT_TOP_BASIS) \
FLAT_TILE_NETLIST=$(abspath $(TILE_ROUTED_NETLIST)) FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
LATENCY_CLOCK=clk LATENCY_INSERTION_MAX=$(BLOCK_INSERTION_MAX) LATENCY_BLOCK_SKEW_MAX=$(BLOCK_SKEW_MAX) \
LATENCY_TILE_SKEW_MAX=$(TILE_SKEW_MAX) LATENCY_REPORT=$(abspath $(LATENCY_BUILD))/$(1).txt \
$(FLAT_STA) scripts/block_latency.tcl > $(LATENCY_BUILD)/$(1).log 2>&1
endef

# A corner whose session ends without its verdict line counts as failed.
block-latency: $(FLAT_TOP_SPEF)
	@mkdir -p $(LATENCY_BUILD)
	@failed=""; \
	for corner in $(LATENCY_CORNERS); do \
	    rm -f $(LATENCY_BUILD)/$$corner.txt; \
	    $(call latency_run,$$corner); status=$$?; \
	    grep -h "^block_latency" $(LATENCY_BUILD)/$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^block_latency $$corner: .*: pass$$" $(LATENCY_BUILD)/$$corner.log; then \
	        grep -h "^Error" $(LATENCY_BUILD)/$$corner.log; failed="$$failed $$corner"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "block-latency: FAIL at$$failed, logs in $(LATENCY_BUILD)"; exit 1; }
	@echo "block-latency: pass at $(LATENCY_CORNERS)"

# Targets of the top that sign-off does not measure: SLVT share and utilization
# The utilization counts the top's own cells over its rows, and leaves out the tiles and SRAMs.
.PHONY: check-top
check-top: $(TOP_GDS)
	$(PYTHON) scripts/cell_mix.py --netlist $(TOP_FINAL_NETLIST) --top biela_irc --max-slvt 35 \
	    --def $(TOP_FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) \
	    --macro-lef $(TILE_VIEWS)/irc_tile.lef $(ASAP7)/lef/fakeregfile_128x64.lef --strip-below irc_tile

# Sign-off of every level
# The levels are built to GDS, and the sign-off command and the project's own checks run on them.
# The steps run in phases, each with lanes side by side: the sign-off command on 8 threads, the
# builds and own checks on 4, and in the first phase the STATUS benches on 3. A step that
# needs the product of one that failed is not run and counts as failed. An entry names a step and,
# after a colon, the steps whose products it needs, all in earlier phases or earlier in its lane.
# The top's sign-off reads the tile's sign-off report for its power, so it waits for it. Each
# step's log is printed whole at the end, and the last line counts them. SIGNOFF_FLAGS=--release
# makes every sign-off run a release run, which also plants the release faults and allows no
# pending item. base-digest writes both levels' base digests, which a release commits in eco/base.
.PHONY: signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_PHASE_0 := gds-tile views-tile:gds-tile gds-top:gds-tile,views-tile
SIGNOFF_PHASE_1_RUN := run-tile:gds-tile
SIGNOFF_PHASE_1_CHECK := check-tile:gds-tile scan-sim-tile:gds-tile check-spares-tile:gds-tile \
    check-top:gds-top check-floorplan-top:gds-top check-spares-top:gds-top block-latency:gds-top
SIGNOFF_PHASE_1_BENCH := status-benches reg-file-mutants
SIGNOFF_PHASE_2_RUN := run-top:gds-top,run-tile views:gds-top,views-tile,run-top
SIGNOFF_PHASE_2_CHECK := scan-sim-top:gds-top flat-timing:gds-top reset-xprop \
    base-digest:gds-tile,gds-top
SIGNOFF_STEPS := $(SIGNOFF_PHASE_0) $(SIGNOFF_PHASE_1_RUN) $(SIGNOFF_PHASE_1_CHECK) $(SIGNOFF_PHASE_1_BENCH) \
    $(SIGNOFF_PHASE_2_RUN) $(SIGNOFF_PHASE_2_CHECK)
.PHONY: $(foreach entry,$(SIGNOFF_STEPS),signoff-$(firstword $(subst :, ,$(entry))))

signoff-gds-tile: gds-tile
signoff-views-tile: views-tile
signoff-run-tile:
	signoff run signoff/irc_tile.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_tile_final
signoff-check-tile: check-tile
signoff-scan-sim-tile: scan-sim-tile
signoff-check-spares-tile: check-spares-tile
signoff-gds-top: gds-top
signoff-run-top:
	signoff run signoff/biela_irc.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_top
signoff-check-top: check-top
signoff-check-floorplan-top: check-floorplan-top
signoff-scan-sim-top: scan-sim-top
signoff-check-spares-top: check-spares-top
signoff-block-latency: block-latency
signoff-flat-timing: flat-timing
signoff-base-digest: base-digest
signoff-reset-xprop:
	bash scripts/reset_xprop.sh
signoff-status-benches: status-benches
signoff-reg-file-mutants: reg-file-mutants

# signoff_lane(entries, threads): runs the steps in order, each only if the steps it needs passed
define signoff_lane
for entry in $(1); do \
    step=$${entry%%:*}; \
    unmet=""; \
    for need in $$(echo "$${entry#$$step}" | tr ':,' '  '); do \
        [ "$$(cat $(SIGNOFF_LOGS)/$$need.status 2>/dev/null)" = passed ] || unmet="$$unmet $$need"; \
    done; \
    begin=$$(date +%s); \
    if [ -n "$$unmet" ]; then \
        echo "not run: needs$$unmet" > $(SIGNOFF_LOGS)/$$step.log; echo failed > $(SIGNOFF_LOGS)/$$step.status; \
    elif $(MAKE) --no-print-directory THREADS=$(2) signoff-$$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
        echo passed > $(SIGNOFF_LOGS)/$$step.status; \
    else \
        echo failed > $(SIGNOFF_LOGS)/$$step.status; \
    fi; \
    echo "signoff: $$step $$(cat $(SIGNOFF_LOGS)/$$step.status) after $$(( $$(date +%s) - begin )) s"; \
done
endef

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(call signoff_lane,$(SIGNOFF_PHASE_0),8); \
	( $(call signoff_lane,$(SIGNOFF_PHASE_1_RUN),8) ) & \
	( $(call signoff_lane,$(SIGNOFF_PHASE_1_CHECK),4) ) & \
	( $(call signoff_lane,$(SIGNOFF_PHASE_1_BENCH),3) ) & \
	wait; \
	( $(call signoff_lane,$(SIGNOFF_PHASE_2_RUN),8) ) & \
	( $(call signoff_lane,$(SIGNOFF_PHASE_2_CHECK),4) ) & \
	wait; \
	passed=0; failed=0; failures=""; \
	for entry in $(SIGNOFF_STEPS); do \
	    step=$${entry%%:*}; \
	    echo "=== $$step"; \
	    cat $(SIGNOFF_LOGS)/$$step.log 2>/dev/null; \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = passed ]; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	echo "signoff: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Benches of the STATUS register: channel framing (bit 7) in the register file on three seeds and
# its counters' long run, framing at the top, and busy while a lone matrix drains on three seeds
.PHONY: status-benches
STATUS_BENCH_LOGS := $(BUILD)/status_benches
STATUS_UNIT_SEEDS ?= 1 2 3
STATUS_TOP_FILES = $(TOP_FILES) tb/models/fakeregfile_128x64.sv
status-benches:
	@mkdir -p $(STATUS_BENCH_LOGS); \
	status=0; \
	for run in $(addprefix seed,$(STATUS_UNIT_SEEDS)) counters; do \
	    case $$run in seed*) args="$${run#seed}";; *) args="1 +test=counters";; esac; \
	    set -- $$args; seed=$$1; shift; \
	    $(UNIT_SIM) tb_status_channel_framing $$seed $(STATUS_BENCH_LOGS)/unit_$$run.log rtl/irc_reg_file.sv \
	        tb/unit/tb_status_channel_framing.sv "$$@"; \
	    result=$$?; \
	    echo "$$run: $$(grep -h '^PASS tb_status\|^FAIL tb_status' $(STATUS_BENCH_LOGS)/unit_$$run.log)"; \
	    if [ $$result -ne 0 ] || ! grep -q "^PASS tb_status_channel_framing" $(STATUS_BENCH_LOGS)/unit_$$run.log; then status=1; fi; \
	done; \
	for run in biela_irc_framing_tb:1 $(addprefix biela_irc_busy_tb:,$(STATUS_UNIT_SEEDS)); do \
	    bench=$${run%%:*}; seed=$${run#*:}; log=$(STATUS_BENCH_LOGS)/$$bench.seed$$seed.log; \
	    $(UNIT_SIM) $$bench $$seed $$log $(STATUS_TOP_FILES) tb/$$bench.sv +period_ns=1.176; \
	    result=$$?; \
	    echo "$$bench seed $$seed: $$(grep -h "^PASS $$bench\|^FAIL $$bench" $$log)"; \
	    if [ $$result -ne 0 ] || ! grep -q "^PASS $$bench" $$log; then status=1; fi; \
	done; \
	test $$status -eq 0 && echo "status-benches: PASS"

# Mutants of the register file against its unit bench. A draw holds few mutants of bit 7's logic,
# so several seeds are drawn; CI draws two.
.PHONY: reg-file-mutants
REG_FILE_MUTANT_SEEDS ?= 1 2 3 4
reg-file-mutants:
	for seed in $(REG_FILE_MUTANT_SEEDS); do \
	    signoff run signoff/irc_reg_file.toml -j $(or $(THREADS),4) --seed $$seed --only design,bench,mutants \
	        --out $(BUILD)/reg_file_mutants/seed$$seed || exit 1; \
	done

# The top-level bench with one multiply-subtract cell per tile, on a copy of the RTL
.PHONY: bench-one-cell
bench-one-cell:
	bash scripts/bench_one_cell.sh $(BUILD)/one_cell

# The top-level bench with the step-time monitor, which fails a step over 20 cycles
.PHONY: bench-step-time
bench-step-time:
	bash scripts/bench_cells.sh 2 $(BUILD)/step_time
include mk/size.mk
include mk/views.mk
include mk/power.mk
include mk/spares.mk
include mk/equiv_rtl.mk
include mk/equiv_rtl_tile.mk
include mk/digest.mk
