# The RTL in generic gates, as read and before any optimisation, for an equivalence check of
# one version of the RTL against another
set_thread_count $::env(GATES_THREADS)
read_liberty {*}$::env(GATES_LIBERTY)

# Every register and clock gate of the source stays, so the check sees the RTL's own state.
set_register_policy keep
set_keep_registers
read_rtl -top $::env(GATES_TOP) -ignore_assertions {*}$::env(GATES_FILES)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -dump blast=$::env(GATES_NETLIST) -stop_after blast
