# Hand-off views
# The set is taken from both levels' final results as they stand, so it needs gds-top and
# views-tile first and never starts a build of its own. It is checked as a set, and the manifest
# is written only when every check passes.
.PHONY: views signoff-views
VIEWS := $(BUILD)/views
VIEWS_CHECK := $(VIEWS)/check
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typical fast
VIEWS_SIGNOFF_REPORT ?= $(BUILD)/signoff_top/report.json
VIEWS_DESIGN ?= biela_irc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
STA := sta -no_splash -no_init -threads $(CHECK_THREADS) -exit
TILE_DB := $(TILE_RESULTS)/6_final.odb
TOP_DB := $(TOP_RESULTS)/6_final.odb

# Set entries: file in the set, file it is taken from, database behind it
VIEWS_ENTRIES := \
    irc_tile/irc_tile.gds $(TILE_GDS) $(TILE_DB) \
    irc_tile/irc_tile.lef $(TILE_VIEWS_DIR)/irc_tile.lef $(TILE_DB) \
    irc_tile/irc_tile_slow.lib $(TILE_VIEWS_DIR)/irc_tile_slow.lib $(TILE_DB) \
    irc_tile/irc_tile_typical.lib $(TILE_VIEWS_DIR)/irc_tile_typical.lib $(TILE_DB) \
    irc_tile/irc_tile_fast.lib $(TILE_VIEWS_DIR)/irc_tile_fast.lib $(TILE_DB) \
    irc_tile/irc_tile.v $(TILE_RESULTS)/6_final.v $(TILE_DB) \
    irc_tile/irc_tile.spef $(TILE_RESULTS)/6_final.spef $(TILE_DB) \
    biela_irc/biela_irc.gds $(TOP_GDS) $(TOP_DB) \
    biela_irc/biela_irc.v $(TOP_RESULTS)/6_final.v $(TOP_DB) \
    biela_irc/biela_irc.spef $(TOP_RESULTS)/6_final.spef $(TOP_DB) \
    $(foreach mode,$(VIEWS_MODES),biela_irc/biela_irc.$(mode).sdc constraints/biela_irc.$(mode).sdc $(TOP_DB))

# views_session(level, mode, corner)
define views_session
PLATFORM_DIR=$(ASAP7) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
VIEWS_REPORT=$(abspath $(VIEWS_CHECK))/$(1).$(2).$(3).txt $(STA) scripts/views_check.tcl > $(VIEWS_CHECK)/$(1).$(2).$(3).log 2>&1
endef

views:
	@missing=""; \
	for file in $(filter-out irc_tile/% biela_irc/%,$(VIEWS_ENTRIES)); do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "views: not built:$$missing (make gds-top views-tile)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/irc_tile $(VIEWS)/biela_irc $(VIEWS_CHECK)
	@set -- $(VIEWS_ENTRIES); \
	while [ $$# -gt 0 ]; do \
	    case $$1 in *.sdc) ;; *) cp $$2 $(VIEWS)/$$1 || exit 1;; esac; \
	    shift 3; \
	done

# Abstract and layout
	$(PYTHON) scripts/pin_match.py --lef $(VIEWS)/irc_tile/irc_tile.lef --rtl rtl/irc_tile.sv --top irc_tile \
	    --def $(TILE_FINAL_DEF) --config $(TILE_CONFIG) | tee $(VIEWS_CHECK)/pin_match.txt
	$(KLAYOUT_PYTHON) scripts/views_gds.py --top-gds $(VIEWS)/biela_irc/biela_irc.gds --tile-gds $(VIEWS)/irc_tile/irc_tile.gds \
	    --top-netlist $(VIEWS)/biela_irc/biela_irc.v | tee $(VIEWS_CHECK)/gds.txt

# Constraints with their reference pins
	for mode in $(VIEWS_MODES); do \
	    PLATFORM_DIR=$(ASAP7) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_MODE=$$mode VIEWS_SDC=constraints/biela_irc.$$mode.sdc \
	    VIEWS_OUTPUT=$(abspath $(VIEWS))/biela_irc/biela_irc.$$mode.sdc $(STA) scripts/views_sdc.tcl \
	    > $(VIEWS_CHECK)/sdc.$$mode.log 2>&1 || { tail -5 $(VIEWS_CHECK)/sdc.$$mode.log; exit 1; }; \
	    grep -h "^views_sdc" $(VIEWS_CHECK)/sdc.$$mode.log; \
	done

# Linked, annotated and timed, one mode and corner a session
# A session that fails leaves no report, which the comparison then names.
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,biela_irc,$$mode,$$corner) && grep -h "^views_check" $(VIEWS_CHECK)/biela_irc.$$mode.$$corner.log \
	    || tail -5 $(VIEWS_CHECK)/biela_irc.$$mode.$$corner.log; \
	done; done
	@$(call views_session,irc_tile,load,slow) && grep -h "^views_check" $(VIEWS_CHECK)/irc_tile.load.slow.log \
	    || tail -5 $(VIEWS_CHECK)/irc_tile.load.slow.log
	$(PYTHON) scripts/views_compare.py --reports $(VIEWS_CHECK) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --tile-corners slow --record runs/signoff.csv --design $(VIEWS_DESIGN) --output $(VIEWS_CHECK)/summary.json

# Manifest
	$(PYTHON) scripts/views_manifest.py --views $(VIEWS) --entries $(VIEWS_ENTRIES) \
	    --rc-rules $(ASAP7)/rcx_patterns.rules --signoff-report $(VIEWS_SIGNOFF_REPORT) --top-def $(TOP_FINAL_DEF) \
	    --check $(VIEWS_CHECK)/summary.json --output $(VIEWS)/MANIFEST.json

signoff-views: views
