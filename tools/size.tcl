# Synthesis of one level with its module hierarchy kept, for the size report by unit
# Logic is still optimised across the module borders and only then grouped back into the
# modules, so the count stays close to that of the flat run. Everything else is synth.tcl.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $::env(SIZE_REPORTS)/by_module.txt
report_cell_usage -flat > $::env(SIZE_REPORTS)/flat.txt
