# biela_irc, scan shift mode
source /opt/signoff/sdc.tcl

# clk and clk_reg
# Both run at 100 MHz in this mode. No chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The SRAM model has a typical view only, so its cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Shift mode holds scan_en at 1, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set compute [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Scan chains
# Chains 0 to 15 run on clk, chain 16 on clk_reg.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend compute_scan_in "scan_in\[$chain\]"
    lappend compute_scan_out "scan_out\[$chain\]"
}
set compute_scan_in [get_ports $compute_scan_in]
set compute_scan_out [get_ports $compute_scan_out]
set_input_delay {*}$compute -max 4000 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 4000 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$register -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# Stream and register ports
# They carry nothing in this mode. We keep them timed at 40% of the period, as the scan ports.
set stream_inputs [get_ports {cov_tvalid cov_tdata* cov_tlast chan_tvalid chan_tdata* chan_tlast wgt_tready}]
set stream_outputs [get_ports {cov_tready chan_tready wgt_tvalid wgt_tdata* wgt_tlast}]
set_input_delay {*}$compute -max 4000 $stream_inputs
set_input_delay {*}$compute -min 0 $stream_inputs
set_output_delay {*}$compute -max 4000 $stream_outputs
set_output_delay {*}$compute -min 0 $stream_outputs
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets
# Asynchronous at the pins, as in functional mode: bounded to one period, hold dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Register port crossings
# As in functional mode: synchronizer inputs and handshake-qualified words, bounded to one
# period with hold dropped.
set register_flops [all_registers -clock clk_reg]
set compute_flops [all_registers -clock clk]
set_max_delay 10000 -ignore_clock_latency -from $register_flops -to $compute_flops
set_false_path -hold -from $register_flops -to $compute_flops
set_max_delay 10000 -ignore_clock_latency -from $compute_flops -to $register_flops
set_false_path -hold -from $compute_flops -to $register_flops
