# Size by unit
# Each level is synthesized again with its hierarchy kept, and every unit gets its cells from that
# netlist. The sum over units, with the black boxes, must equal the flat count of the same run. The
# netlist of the ordinary flat synthesis is split into the same units for comparison, its logic by
# the nearest register that it feeds.
include tools/size.mk
.PHONY: size-report
SIZE_BUILD := $(BUILD)/size
SIZE_SOURCES := rtl designs constraints tools/synth.tcl
SIZE_COMMIT = $(shell git log -1 --format=%h -- $(SIZE_SOURCES))$(shell git diff --quiet HEAD -- $(SIZE_SOURCES) || echo ", with local changes")

$(SIZE_BUILD)/irc_tile/netlist.v: $(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/size.tcl
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of irc_tile with its hierarchy,$(call size_run,irc_tile,$(abspath $(TILE_FILES)),$(TILE_SDC),$(@D),,) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })

$(SIZE_BUILD)/biela_irc/netlist.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/size.tcl
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of biela_irc with its hierarchy,$(call size_run,biela_irc,$(abspath $(TOP_FILES)),$(TOP_SDC),$(@D),irc_tile fakeregfile_128x64,$(TOP_MACRO_LIBS)) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })

# The same flat synthesis with its registers free to be dropped or joined
$(SIZE_BUILD)/irc_tile/free/netlist.v: $(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/size.mk
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of irc_tile with free registers,$(call size_free_run,irc_tile,$(abspath $(TILE_FILES)),$(TILE_SDC),$(@D),,) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })

$(SIZE_BUILD)/biela_irc/free/netlist.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/size.mk
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of biela_irc with free registers,$(call size_free_run,biela_irc,$(abspath $(TOP_FILES)),$(TOP_SDC),$(@D),irc_tile fakeregfile_128x64,$(TOP_MACRO_LIBS)) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; })

# size_units(level, flat netlist)
define size_units
$(PYTHON) scripts/size_report.py --top $(1) --netlist $(SIZE_BUILD)/$(1)/netlist.v \
    --flat-count $$($(call size_flat_count,$(SIZE_BUILD)/$(1)/flat.txt)) --json $(SIZE_BUILD)/$(1)/units.json \
    --title "$(1), synthesized with its hierarchy, sources of commit $(SIZE_COMMIT)" | tee $(SIZE_BUILD)/$(1)/units.txt
$(PYTHON) scripts/size_report.py --top $(1) --netlist $(2) --json $(SIZE_BUILD)/$(1)/flat_units.json \
    --flat-count $$($(call size_log_count,$(dir $(2))synth.log)) \
    --title "$(1), flat synthesis, by nearest register" | tee $(SIZE_BUILD)/$(1)/flat_units.txt
$(PYTHON) scripts/size_report.py --top $(1) --netlist $(SIZE_BUILD)/$(1)/free/netlist.v --json $(SIZE_BUILD)/$(1)/free_units.json \
    --flat-count $$($(call size_log_count,$(SIZE_BUILD)/$(1)/free/synth.log)) \
    --title "$(1), flat synthesis with free registers, by nearest register" | tee $(SIZE_BUILD)/$(1)/free_units.txt
endef

size-report: $(foreach level,irc_tile biela_irc,$(SIZE_BUILD)/$(level)/netlist.v $(SIZE_BUILD)/$(level)/free/netlist.v) \
    $(TILE_NETLIST) $(TOP_NETLIST)
	$(call size_units,irc_tile,$(TILE_NETLIST))
	$(call size_units,biela_irc,$(TOP_NETLIST))
