# irc_tile, scan shift mode
source /opt/signoff/sdc.tcl
set period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Shift mode holds scan_en at 1, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains and broadcast bus
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in* bc_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* bc_in_*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out* bc_out_*}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out* bc_out_*}]

# Return bus
# The same shares of the period as in functional mode.
set_input_delay {*}$outside -max [expr {round(600.0 / 1176 * $period)}] [get_ports rt_in_*]
# rt_in changes 8 ps after our mean arrival at the earliest, as in functional mode.
set_input_delay {*}$outside -min 8 [get_ports rt_in_*]
set_output_delay {*}$outside -max [expr {round(376.0 / 1176 * $period)}] [get_ports rt_out_*]
set_output_delay {*}$outside -min -20 [get_ports rt_out_*]

# Reset and position
set_input_delay {*}$outside -max [expr {round(700.0 / 1176 * $period)}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# pos_stack and pos_level are tied to constants at the top, a different pair for each tile, so
# no path from them ever switches. We bound them to one period only to keep them timed, and drop hold.
set_max_delay $period -ignore_clock_latency -from [get_ports pos_*]
set_false_path -hold -from [get_ports pos_*]
