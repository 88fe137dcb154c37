# Tool commands for the project's Makefile
ASAP7 := $(FLOW_HOME)/platforms/asap7
THREADS := 8

# Synthesis
SYNTH := gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_REF := gatesyn ref --threads $(THREADS)
SYNTH_LEAK_PRICE := 0.04
SYNTH_EXTRA_DERATE := 0.05
SLOW_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# synth_run(top, files, sdc, netlist, stages, blackboxes, macro libs)
define synth_run
PLATFORM_DIR=$(ASAP7) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(abspath $(3)) SYNTH_NETLIST=$(abspath $(4)) \
SYNTH_STAGES=$(abspath $(5)) SYNTH_BLACKBOXES="$(6)" SYNTH_MACRO_LIBS="$(7)" SYNTH_THREADS=$(THREADS) \
SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) $(SYNTH)
endef

# Place and route
PNR_EXE := /usr/local/bin/laypnr
PNR := $(PNR_EXE) -threads $(THREADS) -exit -no_init
TIMER_TOOL_TCL := $(TOOLS_DIR)/timer.tcl
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    PLACED_TOOL_TCL=$(TOOLS_DIR)/placed_paths.tcl PLATFORM_TCL=$(TOOLS_DIR)/flow_platform.tcl

# Equivalence
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one level below.
EQUIV := eqcheck
EQUIV_BUDGET_S := 3600

# equiv_job(folder, top, reference, netlist, stages): the job file, from tools/equiv_job.yaml
define equiv_job
sed -e 's|@TOP@|$(2)|g' -e 's|@REFERENCE@|$(3)|' -e 's|@NETLIST@|$(4)|' -e 's|@STAGES@|$(5)|' \
    -e "s|@LIBERTY@|'$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBERTY)))'|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
    -e 's|@THREADS@|$(THREADS)|' $(TOOLS_DIR)/equiv_job.yaml > $(1)/job.yaml
endef

# Equivalence of two versions of the RTL
# The checker takes word-level cells in its reference only, so the newer version is written in
# generic gates before optimisation, with every register and clock gate kept.
RTL_GATES := gatesyn $(TOOLS_DIR)/rtl_gates.tcl

# rtl_gates(top, files, netlist): the netlist as an absolute path that ends in .gates.v, since the
# name's ending picks the form of the dump
define rtl_gates
GATES_TOP=$(1) GATES_FILES="$(2)" GATES_NETLIST=$(3) GATES_LIBERTY="$(strip $(SLOW_LIBERTY))" GATES_THREADS=$(THREADS) $(RTL_GATES)
endef

# equiv_rtl_unit_job(folder, top): the job file, from tools/equiv_rtl_unit_job.yaml
define equiv_rtl_unit_job
sed -e 's|@TOP@|$(2)|g' -e "s|@LIBERTY@|'$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBERTY)))'|" \
    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' $(TOOLS_DIR)/equiv_rtl_unit_job.yaml > $(1)/job.yaml
endef

# pnr_threads(n): the place-and-route tool on n threads
pnr_threads = $(PNR_EXE) -threads $(1) -exit -no_init

# Scan shift simulation: scan_sim.sh FILES.f LOG THREADS
SCAN_SIM := $(TOOLS_DIR)/scan_sim.sh

# Testbench run, four-state: unit_sim.sh TOP SEED LOG FILES... [+PLUSARGS]
UNIT_SIM := $(TOOLS_DIR)/unit_sim.sh

# Equivalence of a unit's source with the release's source
# The checker takes word-level cells in the reference only, so the current source enters as generic
# gates, read and cut into bits but not optimised (the synthesis stage blast).
EQUIV_RTL_BUDGET_S := 300

# equiv_rtl_reference(output, top, files)
equiv_rtl_reference = $(SYNTH_REF) --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(1) $(3)

# equiv_rtl_gates(output, top, files)
equiv_rtl_gates = gatesyn --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) --threads $(THREADS) \
    --dump blast=$(1) --stop-after blast -o $(1).unused.v $(3)

# equiv_rtl_job(folder, golden, golden top, candidate, candidate top): the job file, from
# tools/equiv_rtl_job.yaml
define equiv_rtl_job
sed -e 's|@GOLDEN@|$(2)|g' -e 's|@GOLDEN_TOP@|$(3)|' -e 's|@CANDIDATE@|$(4)|' -e 's|@CANDIDATE_TOP@|$(5)|' \
    -e 's|@BUDGET@|$(EQUIV_RTL_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' $(TOOLS_DIR)/equiv_rtl_job.yaml > $(1)/job.yaml
endef

# equiv_verdict(log): the checker's verdict line
equiv_verdict = grep -h "Verdict" $(1) | tail -1

# equiv_different(log): true where the checker found a difference (exit 1)
equiv_different = grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(1)

# The ECO stage maps each piece of changed logic (module eco_patch) onto the spare kinds, given as
# a run-time Liberty copy of those cells alone
ECO_MAPPER := gatesyn --top eco_patch --lib {lib} --threads 1 -o {out} {src}
