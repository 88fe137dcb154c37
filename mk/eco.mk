# Release 1.4.1: STATUS bit 7 as an ECO on release 1.4
# The frozen sources stay as they are. The patch is applied to a copy of rtl/, model/ and tb/ in
# build/eco/src, which the ECO's benches and sign-off configurations read.
.PHONY: eco-src eco-bench eco-bench-unpatched eco-mutants eco-signoff ci-eco

ECO_PATCH := eco/status_channel_framing.patch
ECO_SRC := $(BUILD)/eco/src
ECO_UNPATCHED := $(BUILD)/eco/unpatched
ECO_UNIT_BENCH := tb_status_channel_framing
ECO_TOP_BENCH := biela_irc_framing_tb
ECO_SEEDS ?= 1 2 3
ECO_TOP_FILES = $(call design_list,biela_irc_eco,files) $(ECO_SRC)/tb/models/fakeregfile_128x64.sv

# The copy is made again only when the patch or a frozen source changes, so that a sign-off run
# reading it is never left without its files.
ECO_INPUTS := $(ECO_PATCH) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*/*.sv tb/*/*.sh tb/*/*.py)
$(eval $(call content_hash,$(BUILD)/eco/stamps/src.hash,$(ECO_INPUTS)))
$(ECO_SRC)/.applied: $(BUILD)/eco/stamps/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	test -f $(ECO_SRC)/tb/eco/$(ECO_UNIT_BENCH).sv -a -f $(ECO_SRC)/tb/eco/$(ECO_TOP_BENCH).sv
	! cmp -s rtl/irc_reg_file.sv $(ECO_SRC)/rtl/irc_reg_file.sv
	touch $@

eco-src: $(ECO_SRC)/.applied

# eco_benches(rtl folder, log folder): both benches, the unit one on each seed; status is 1 on any
# missed check
define eco_benches
mkdir -p $(2); \
status=0; \
for seed in $(ECO_SEEDS); do \
    $(UNIT_SIM) $(ECO_UNIT_BENCH) $$seed $(2)/unit_seed$$seed.log $(1)/irc_reg_file.sv $(ECO_SRC)/tb/eco/$(ECO_UNIT_BENCH).sv; \
    result=$$?; \
    grep -h "^PASS $(ECO_UNIT_BENCH)\|^FAIL $(ECO_UNIT_BENCH)" $(2)/unit_seed$$seed.log | sed "s/^/seed $$seed: /"; \
    if [ $$result -ne 0 ] || ! grep -q "^PASS $(ECO_UNIT_BENCH)" $(2)/unit_seed$$seed.log; then status=1; fi; \
done; \
$(UNIT_SIM) $(ECO_TOP_BENCH) 1 $(2)/top.log $(patsubst $(ECO_SRC)/rtl/%,$(1)/%,$(ECO_TOP_FILES)) \
    $(ECO_SRC)/tb/eco/$(ECO_TOP_BENCH).sv +period_ns=1.176; \
result=$$?; \
grep -h "^PASS $(ECO_TOP_BENCH)\|^FAIL $(ECO_TOP_BENCH)" $(2)/top.log; \
if [ $$result -ne 0 ] || ! grep -q "^PASS $(ECO_TOP_BENCH)" $(2)/top.log; then status=1; fi
endef

# The counters' long run checks logic that the ECO does not touch, so it runs on the patched copy only.
eco-bench: eco-src
	@$(call eco_benches,$(ECO_SRC)/rtl,$(BUILD)/eco/bench); \
	$(UNIT_SIM) $(ECO_UNIT_BENCH) 1 $(BUILD)/eco/bench/counters.log $(ECO_SRC)/rtl/irc_reg_file.sv \
	    $(ECO_SRC)/tb/eco/$(ECO_UNIT_BENCH).sv +test=counters || status=1; \
	grep -h "^PASS $(ECO_UNIT_BENCH)\|^FAIL $(ECO_UNIT_BENCH)" $(BUILD)/eco/bench/counters.log | sed "s/^/counters: /"; \
	grep -q "^PASS $(ECO_UNIT_BENCH)" $(BUILD)/eco/bench/counters.log || status=1; \
	test $$status -eq 0 && echo "eco-bench: PASS on the patched RTL"

# The same benches on release 1.4's RTL must miss bit 7. The target passes only when every run
# fails with missed checks, and prints them.
eco-bench-unpatched: eco-src
	@$(call eco_benches,rtl,$(BUILD)/eco/bench_unpatched); \
	for log in $(BUILD)/eco/bench_unpatched/*.log; do \
	    grep -q "^FAIL " $$log || { echo "eco-bench-unpatched: $$log reports no missed check"; exit 1; }; \
	done; \
	grep -h "^MISS" $(BUILD)/eco/bench_unpatched/unit_seed1.log $(BUILD)/eco/bench_unpatched/top.log | grep -v "random cycle"; \
	test $$status -ne 0 && echo "eco-bench-unpatched: PASS, the benches fail on release 1.4's RTL"

# Mutants of the register file against the unit bench. A draw holds few mutants of the new bit's
# logic, so several seeds are drawn; CI draws two.
ECO_MUTANT_SEEDS ?= 1 2 3 4
eco-mutants: eco-src
	for seed in $(ECO_MUTANT_SEEDS); do \
	    signoff run signoff/irc_reg_file_eco.toml -j $(or $(THREADS),4) --seed $$seed --only design,bench,mutants \
	        --out $(BUILD)/eco/mutants_seed$$seed || exit 1; \
	done

# The locked top-level benches on the patched RTL
eco-signoff: eco-src
	signoff run signoff/biela_irc_eco.toml -j $(or $(THREADS),4) --only design,bench --out $(BUILD)/so_eco

ci-eco:
	$(MAKE) --no-print-directory eco-selftest
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-bench-unpatched
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-mutants ECO_MUTANT_SEEDS="1 2"

# Synthesis of the patched copy, with the script and settings of the release's own synthesis.
# Its netlist is the ECO's files.synth and the target that the ECO stage maps onto the spares.
.PHONY: eco-synth
ECO_TOP := $(BUILD)/eco/top
ECO_NETLIST := $(ECO_TOP)/synth/biela_irc.v
ECO_FILES = $(call design_list,biela_irc_eco,files)
$(ECO_NETLIST): $(ECO_SRC)/.applied $(TOP_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@$(call elapsed,synthesis of the patched biela_irc,$(call synth_run,biela_irc,$(abspath $(ECO_FILES)),$(TOP_SDC),$@.new,$(ECO_TOP)/synth/stages,irc_tile fakeregfile_128x64,$(TOP_MACRO_LIBS)) > $(ECO_TOP)/synth/synth.log 2>&1 || { tail -20 $(ECO_TOP)/synth/synth.log; false; })
	@grep -h "cells, .* registers" $(ECO_TOP)/synth/synth.log
	@mv $@.new $@

eco-synth: $(ECO_NETLIST)

# The ECO stage on the routed top
# It starts from release 1.4's routed top, which make rebuilds from the frozen sources, and holds it
# to the digest committed at v1.4 before anything else runs. Then:
#   logic   what the patched netlist changes, rebuilt from the top's spare cells (change list)
#   route   the change list on the DEF; the router routes the changed nets alone, with every other
#           net held as fixed wiring; their new wires go back into the base's DEF
#   layout  that DEF as the database of the flow variant eco, and the flow's final report and GDS
#           on it: the ECO's DEF, netlist, SDC, parasitics and GDS in results/asap7/biela_irc/eco
# No cell is added, removed, moved or resized: the change list only connects spares.
.PHONY: eco-check-base eco-logic eco-route eco-layout eco-stage
ECO_STAMPS := $(ECO_TOP)/stamps
ECO_LOGIC := $(ECO_TOP)/logic
ECO_ROUTE := $(ECO_TOP)/route
ECO_CHANGES := $(ECO_LOGIC)/changes.json
ECO_RESULTS := $(TOP_FLOW)/results/asap7/biela_irc/eco
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_LIBERTY = $(filter-out %FAKE%,$(SLOW_CELL_LIBS))
ECO_MACRO_LEFS = $(TILE_VIEWS)/irc_tile.lef $(ASAP7)/lef/fakeregfile_128x64.lef
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS)
ECO_PLAN := flow/biela_irc/spares.txt
# The metals that the new wires may use: M2 and M3 keep the changed masks to the lowest four
# (M1 and V1 change with each new pin's via).
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M3
# The router's threads are pinned, so that the ECO's wires come out the same in every run.
ECO_THREADS := 4

# The stage reads the base as it stands and never starts a build of it, so that it can run beside
# make signoff's other lanes, which check the base's own stamps. A base that is missing fails the
# digest check.
$(eval $(call content_hash,$(ECO_STAMPS)/base.hash,$(TOP_FINAL_DEF) $(TOP_GDS) $(TILE_RESULTS)/6_final.def $(TILE_GDS) $(wildcard eco/base/*.digest.gz)))
$(ECO_STAMPS)/base.checked: $(ECO_STAMPS)/base.hash
	$(MAKE) --no-print-directory check-base-digest
	touch $@

eco-check-base: $(ECO_STAMPS)/base.checked

$(eval $(call content_hash,$(ECO_STAMPS)/logic.hash,$(ECO_NETLIST) $(TOP_FINAL_NETLIST) $(ECO_PLAN) eco/scripts/eco_logic.py eco/scripts/netlists.py tools/tools.mk,$(ECO_STAMPS)/base.checked $(ECO_NETLIST)))
$(ECO_CHANGES): $(ECO_STAMPS)/logic.hash
	@mkdir -p $(ECO_LOGIC)
	$(PYTHON) eco/scripts/eco_logic.py --base $(TOP_FINAL_NETLIST) --patched $(ECO_NETLIST) --def $(TOP_FINAL_DEF) \
	    --liberty $(ECO_LIBERTY) --lef $(ECO_MACRO_LEFS) --plan $(ECO_PLAN) --work $(ECO_LOGIC) \
	    --mapper '$(ECO_MAPPER)' --out $@.new > $(ECO_LOGIC)/logic.log 2>&1; status=$$?; cat $(ECO_LOGIC)/logic.log; test $$status -eq 0
	@mv $@.new $@

eco-logic: $(ECO_CHANGES)

$(ECO_STAMPS)/route.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(ECO_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_hash,$(ECO_STAMPS)/route.hash,$(ECO_CHANGES) $(ECO_STAMPS)/route.settings eco/scripts/eco_def.py eco/flow/route_changed.tcl tools/tools.mk,$(ECO_CHANGES) $(ECO_STAMPS)/route.settings))
$(ECO_ROUTE)/eco.def: $(ECO_STAMPS)/route.hash
	@rm -rf $(ECO_ROUTE)
	@mkdir -p $(ECO_ROUTE)/reports
	$(PYTHON) eco/scripts/eco_def.py edit --def $(TOP_FINAL_DEF) --changes $(ECO_CHANGES) --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEF) $(ECO_MACRO_LEFS) --edited $(ECO_ROUTE)/edited.def --held $(ECO_ROUTE)/held.def \
	    --nets $(ECO_ROUTE)/plan.json > $(ECO_ROUTE)/edit.log 2>&1; status=$$?; cat $(ECO_ROUTE)/edit.log; test $$status -eq 0
	$(PYTHON) -c 'import json, sys; plan = json.load(open(sys.argv[1])); print("\n".join(n for n in plan if plan[n]["route"] == "branch"))' \
	    $(ECO_ROUTE)/plan.json > $(ECO_ROUTE)/branches.txt
	@cd $(ECO_ROUTE) && $(call elapsed,routing of the changed nets,ECO_LEFS="$(abspath $(ECO_LEFS))" \
	    ECO_HELD_DEF=held.def ECO_BRANCH_NETS=branches.txt ECO_ROUTED_DEF=routed.def ECO_REPORTS=reports \
	    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	    $(call pnr_threads,$(ECO_THREADS)) $(abspath eco/flow/route_changed.tcl) > route.log 2>&1 || { tail -20 route.log; false; })
	@grep -h "eco_route:\|Violations left\|Number of violations" $(ECO_ROUTE)/route.log | tail -3
	$(PYTHON) eco/scripts/eco_def.py route-check --routed $(ECO_ROUTE)/routed.def --nets $(ECO_ROUTE)/plan.json \
	    --report $(ECO_ROUTE)/reports/drc.rpt --tech-lef $(TECH_LEF) > $(ECO_ROUTE)/route_check.log 2>&1; status=$$?; cat $(ECO_ROUTE)/route_check.log; test $$status -eq 0
	$(PYTHON) eco/scripts/eco_def.py splice --edited $(ECO_ROUTE)/edited.def --routed $(ECO_ROUTE)/routed.def \
	    --nets $(ECO_ROUTE)/plan.json --out $@.new
	@mv $@.new $@

eco-route: $(ECO_ROUTE)/eco.def

# The flow's final stages on the ECO variant, from the routed DEF, with the base's SDC
$(eval $(call content_hash,$(ECO_STAMPS)/layout.hash,$(ECO_ROUTE)/eco.def $(TOP_RESULTS)/6_1_fill.sdc eco/flow/write_db.tcl $(TOP_FINAL_SCRIPTS),$(ECO_ROUTE)/eco.def))
$(ECO_GDS): $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_ROUTE)/eco.def ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	    $(call pnr_threads,$(ECO_THREADS)) eco/flow/write_db.tcl > $(ECO_TOP)/write_db.log 2>&1 || { tail -20 $(ECO_TOP)/write_db.log; false; }
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@$(call elapsed,final stages of the ECO,$(TOP_ROUTE_MAKE) FLOW_VARIANT=eco do-6_report do-gds \
	    > $(ECO_TOP)/final.log 2>&1 || { tail -30 $(ECO_TOP)/final.log; false; })
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@grep -h -A2 "setup (worst\|hold (worst" $(TOP_FLOW)/logs/asap7/biela_irc/eco/6_report.log
	$(PYTHON) eco/scripts/eco_def.py compare --first $(TOP_FINAL_DEF) --second $(ECO_DEF) --tech-lef $(TECH_LEF) \
	    --out $(ECO_TOP)/changed_layers.json > $(ECO_TOP)/changed_layers.txt 2>&1; status=$$?; cat $(ECO_TOP)/changed_layers.txt; test $$status -eq 0

eco-layout: $(ECO_GDS)
eco-stage: eco-layout

# Own checks of the ECO's layout, with the base's scripts on the ECO variant's results
# - eco-scan-sim: the scan shift simulation on the ECO's routed netlist, and each chain as long as
#   in release 1.4 (the spare flops that the ECO takes stay on their chains)
# - eco-latency: insertion delay and skew over the whole block, flat with the tiles
# - eco-flat-timing: flat timing against the tiles' views, within 10 ps in both modes at each corner
# - check-eco-power: the ECO's supply feed points are release 1.4's
.PHONY: eco-scan-sim eco-latency eco-flat-timing check-eco-power eco-checks
ECO_NETLIST_ROUTED := $(ECO_RESULTS)/6_final.v
ECO_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_FLAT_JOBS ?= $(FLAT_JOBS)

# eco_scan(netlist, folder): the scan shift simulation of make scan-sim-top on a netlist of the top
eco_scan = $(scan_shift) --netlist $(1) --top biela_irc --chains 17 --model $(TILE_MODEL_NETLIST) \
    --behaviour tb/models/fakeregfile_128x64.sv --work $(2)

eco-scan-sim: $(ECO_GDS)
	$(call eco_scan,$(TOP_FINAL_NETLIST),$(BUILD)/eco/scan_base/biela_irc/routed) > $(BUILD)/eco/scan_base.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/scan_base.log; echo "eco-scan-sim: the base's scan simulation failed"; exit 1; }
	$(call eco_scan,$(ECO_NETLIST_ROUTED),$(BUILD)/eco/scan/biela_irc/routed) \
	    > $(BUILD)/eco/scan.log 2>&1; status=$$?; cat $(BUILD)/eco/scan.log; test $$status -eq 0
	@grep -q "^scan_shift: PASS" $(BUILD)/eco/scan.log || { echo "eco-scan-sim: FAIL, no pass on the ECO's netlist"; exit 1; }
	@grep "^chain " $(BUILD)/eco/scan_base.log | awk '{print $$1, $$2, $$3}' > $(BUILD)/eco/chains_base.txt
	@grep "^chain " $(BUILD)/eco/scan.log | awk '{print $$1, $$2, $$3}' > $(BUILD)/eco/chains_eco.txt
	@test -s $(BUILD)/eco/chains_base.txt || { echo "eco-scan-sim: FAIL, the base's log lists no chain"; exit 1; }
	@diff $(BUILD)/eco/chains_base.txt $(BUILD)/eco/chains_eco.txt \
	    || { echo "eco-scan-sim: FAIL, chain lengths differ from release 1.4's"; exit 1; }
	@echo "eco-scan-sim: pass, $$(wc -l < $(BUILD)/eco/chains_eco.txt) chains of the same lengths as release 1.4's"

eco-latency: $(ECO_GDS)
	$(MAKE) --no-print-directory block-latency FLAT_TOP_NETLIST=$(abspath $(ECO_NETLIST_ROUTED)) \
	    FLAT_TOP_SPEF=$(abspath $(ECO_SPEF)) LATENCY_BUILD=$(BUILD)/eco/latency

eco-flat-timing: $(ECO_GDS)
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(abspath $(ECO_NETLIST_ROUTED)) \
	    FLAT_TOP_SPEF=$(abspath $(ECO_SPEF)) FLAT_BUILD=$(BUILD)/eco/flat FLAT_JOBS=$(ECO_FLAT_JOBS)

# Each line of the release configuration's [power] sources must stand in the ECO's as it is.
check-eco-power:
	@lines=$$(grep -c "^sources\." signoff/biela_irc.toml); \
	test $$lines -eq 2 || { echo "check-eco-power: FAIL, signoff/biela_irc.toml has $$lines source lines, not 2"; exit 1; }; \
	grep "^sources\.\|^corner = " signoff/biela_irc.toml | while read -r line; do \
	    grep -qxF "$$line" signoff/biela_irc_eco.toml \
	    || { echo "check-eco-power: FAIL, signoff/biela_irc_eco.toml lacks the line of $${line%% =*}"; exit 1; }; \
	done
	@echo "check-eco-power: pass, the ECO's supply feed points and power corner are release 1.4's"

eco-checks: eco-scan-sim eco-latency eco-flat-timing check-eco-power

# Release fault of the ECO's configuration: the stage's splice moves one spare cell by one site
# and writes the variant's final DEF, which the frozen check must fail.
.PHONY: eco-plant-move
ECO_PLANT_CELL ?= spare_file_buf2_0
eco-plant-move:
	$(PYTHON) eco/scripts/eco_def.py splice --edited $(ECO_ROUTE)/edited.def --routed $(ECO_ROUTE)/routed.def \
	    --nets $(ECO_ROUTE)/plan.json --plant $(ECO_PLANT_CELL) --out $(ECO_DEF)

# Timing of the new paths, and of the worst paths of the ECO and of release 1.4, at SS (setup) and
# FF (hold), with the tiles' views; make eco-signoff's timing check is the judge, this is the record.
.PHONY: eco-paths
ECO_PATHS := $(BUILD)/eco/paths
ECO_USED_CELLS = $(shell $(PYTHON) -c 'import json, sys; c = json.load(open(sys.argv[1])); print(" ".join([s["inst"] for s in c["spares"]] + [f["inst"] for f in c["flops"]]))' $(ECO_CHANGES))
ECO_ENDPOINTS = $(shell $(PYTHON) -c 'import json, sys; c = json.load(open(sys.argv[1])); print(" ".join(["%s/D" % f["inst"] for f in c["flops"]] + ["%s/%s" % (r["inst"], r["pin"]) for r in c["rewire"]]))' $(ECO_CHANGES))
# eco_paths_run(netlist, spef, corner, cells, endpoints, report)
define eco_paths_run
PLATFORM_DIR=$(ASAP7) FLAT_TOP=biela_irc FLAT_SDC=$(abspath $(TOP_SDC)) FLAT_TOP_NETLIST=$(abspath $(1)) \
FLAT_TOP_SPEF=$(abspath $(2)) FLAT_TILE_NETLIST=$(abspath $(TILE_ROUTED_NETLIST)) FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
FLAT_TILE_VIEWS=$(abspath $(TILE_VIEWS_DIR)) ECO_CORNER=$(3) ECO_CELLS='$(4)' ECO_ENDPOINTS='$(5)' ECO_REPORT=$(abspath $(6)) \
$(FLAT_STA) eco/flow/new_paths.tcl > $(6).log 2>&1 || { tail -5 $(6).log; exit 1; }
endef
eco-paths: $(ECO_GDS)
	@mkdir -p $(ECO_PATHS)
	@for corner in slow fast; do \
	    $(call eco_paths_run,$(ECO_NETLIST_ROUTED),$(ECO_SPEF),$$corner,$(ECO_USED_CELLS),$(ECO_ENDPOINTS),$(ECO_PATHS)/eco.$$corner.txt); \
	    $(call eco_paths_run,$(TOP_FINAL_NETLIST),$(TOP_RESULTS)/6_final.spef,$$corner,,,$(ECO_PATHS)/base.$$corner.txt); \
	done
	@cat $(ECO_PATHS)/base.slow.txt $(ECO_PATHS)/eco.slow.txt $(ECO_PATHS)/base.fast.txt $(ECO_PATHS)/eco.fast.txt

# Picture of the ECO's region, drawn as SVG and committed as doc/images/eco_status_bit7.png
.PHONY: eco-picture
eco-picture: $(ECO_GDS)
	$(PYTHON) eco/scripts/eco_picture.py --base $(TOP_FINAL_DEF) --eco $(ECO_DEF) --changes $(ECO_CHANGES) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) --out $(ECO_TOP)/eco_status_bit7.svg
	magick -font DejaVu-Sans $(ECO_TOP)/eco_status_bit7.svg doc/images/eco_status_bit7.png

# Hand-off views of release 1.4.1: the set of make views, with the top's GDS, netlist, SPEF and SDC
# from the ECO variant, checked against the ECO configuration's record and sign-off report. The
# tile's part is release 1.4's.
.PHONY: eco-views
eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views TOP_RESULTS=$(ECO_RESULTS) VIEWS=$(BUILD)/eco/views \
	    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff_eco/report.json VIEWS_DESIGN=biela_irc_eco
