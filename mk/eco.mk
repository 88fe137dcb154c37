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
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-bench-unpatched
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-mutants ECO_MUTANT_SEEDS="1 2"
