# Synthesis commands of the size report, included by mk/size.mk
SIZE_SYNTH := gatesyn $(TOOLS_DIR)/size.tcl

# size_run(top, files, sdc, folder, blackboxes, macro libs): the level synthesized with its
# hierarchy kept, into folder/netlist.v, with the cell reports by module and flat beside it
define size_run
PLATFORM_DIR=$(ASAP7) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(abspath $(3)) SYNTH_NETLIST=$(abspath $(4))/netlist.v \
SYNTH_STAGES=$(abspath $(4))/stages SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_THREADS=$(THREADS) \
SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) SIZE_REPORTS=$(abspath $(4)) $(SIZE_SYNTH)
endef

# Count of the flat report: the line that ends in "cells"
size_flat_count = awk '$$NF == "cells" { print $$1; exit }' $(1)

# Count of the synthesis log's summary line (FLOW-040)
size_log_count = sed -n 's/.*\[FLOW-040\] \([0-9]*\) cells.*/\1/p' $(1)

# size_free_run(top, files, sdc, folder, blackboxes, macro libs): the flat synthesis with its
# registers free to be dropped or joined, from a copy of synth.tcl without the register policy.
# It shows the cells that only the kept registers hold.
define size_free_run
sed -e 's/^set_register_policy keep$$/set_register_policy free/' -e '/^set_keep_registers$$/d' $(TOOLS_DIR)/synth.tcl \
    > $(abspath $(4))/synth_free.tcl && \
PLATFORM_DIR=$(ASAP7) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(abspath $(3)) SYNTH_NETLIST=$(abspath $(4))/netlist.v \
SYNTH_STAGES=$(abspath $(4))/stages SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_THREADS=$(THREADS) \
SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) gatesyn $(abspath $(4))/synth_free.tcl
endef
