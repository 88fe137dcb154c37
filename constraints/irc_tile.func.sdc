# irc_tile, functional mode
source /opt/signoff/sdc.tcl
set period 1176

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# In this mode scan_en is 0, so we hold it there. The flow sets SCAN_ENABLE_TIMED to leave it free
# and time the shift paths too, so that they get their hold repair at the functional clock.
if {[info exists ::env(SCAN_ENABLE_TIMED)] && $::env(SCAN_ENABLE_TIMED)} {
    set scan_enable_timed 1
} else {
    set scan_enable_timed 0
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Broadcast bus and scan chains
# Both cross between neighbouring tiles from register to register, so each side gets half the period.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {bc_in_* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_in_* scan_in*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {bc_out_* scan_out*}]
set_output_delay {*}$outside -min -20 [get_ports {bc_out_* scan_out*}]

# Return bus
# A return from level 3 passes three tiles in the same cycle. rt_in arrives after the level-3
# register's share and two passes, and rt_out leaves the channel, the top's capture, the clock
# difference and the margin, so that each tile keeps 165 ps for its pass from rt_in to rt_out.
set return_in 600
set return_out 376
set_input_delay {*}$outside -max $return_in [get_ports rt_in_*]
# rt_in comes from the rt_out of the tile above, which holds it at least 28 ps past that tile's
# mean arrival. With up to 20 ps between the two tiles' means, it changes 8 ps after ours at the
# earliest, and we count on those 8 ps, which the pass from rt_in to rt_out can't spare.
set_input_delay {*}$outside -min 8 [get_ports rt_in_*]
set_output_delay {*}$outside -max $return_out [get_ports rt_out_*]
set_output_delay {*}$outside -min -20 [get_ports rt_out_*]
# The output delay alone would let the return port register, its valid bit and the saturation
# bit take 765 ps to rt_out. We bound them to their 240 ps share, counted from their clock pins.
# The bound tightens the check and removes none.
# Synthesis reads this file before the registers have their mapped names, and skips the bound.
set return_registers [get_cells -quiet {port_data[*]$_DFF_P_ port_valid$_DFF_P_ sat$_DFFE_PP_}]
if {[llength $return_registers] == 98} {
    set_max_delay [expr {240 + $return_out}] -ignore_clock_latency -from $return_registers -to [get_ports rt_out_*]
} elseif {[llength [get_cells -quiet {*$_DFF_P_}]]} {
    error "irc_tile.func.sdc: [llength $return_registers] of the 98 return registers found"
}

# Reset and position
# rst_n comes from the pipeline register in the control strip, which can lie far below the tile.
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# pos_stack and pos_level are tied to constants at the top, a different pair for each tile, so
# no path from them ever switches. We bound them to one period only to keep them timed, and drop hold.
set_max_delay $period -ignore_clock_latency -from [get_ports pos_*]
set_false_path -hold -from [get_ports pos_*]

if {$scan_enable_timed} {
    set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
