# The spare cells are legalized with the rest, and placed.tcl fixes them again
source $::env(PROJECT_DIR)/flow/spares.tcl
spare_release
