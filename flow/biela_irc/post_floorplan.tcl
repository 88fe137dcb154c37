# Scan flops, constraints again, then the tile pins' lead before the tree
# The swap makes new flops, which drop out of the constraints' lists of registers, such as those of
# the register port crossings, so we read the constraints again after it.
source $::env(FLOW_DIR)/scan_swap.tcl
read_sdc $::env(TOP_SDC_FILE)
source $::env(FLOW_DIR)/ideal_clock.tcl
