# biela_irc, functional mode
source /opt/signoff/sdc.tcl

# clk and clk_reg
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The SRAM model has a typical view only, so its cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

set compute [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Covariance stream
set_input_delay {*}$compute -max 470 [get_ports {cov_tvalid cov_tdata* cov_tlast}]
set_input_delay {*}$compute -min 0 [get_ports {cov_tvalid cov_tdata* cov_tlast}]
set_output_delay {*}$compute -max 470 [get_ports cov_tready]
set_output_delay {*}$compute -min 0 [get_ports cov_tready]

# Channel stream
set_input_delay {*}$compute -max 530 [get_ports {chan_tvalid chan_tdata* chan_tlast}]
set_input_delay {*}$compute -min 0 [get_ports {chan_tvalid chan_tdata* chan_tlast}]
set_output_delay {*}$compute -max 530 [get_ports chan_tready]
set_output_delay {*}$compute -min 0 [get_ports chan_tready]

# Weights stream
set_input_delay {*}$compute -max 590 [get_ports wgt_tready]
set_input_delay {*}$compute -min 0 [get_ports wgt_tready]
set_output_delay {*}$compute -max 590 [get_ports {wgt_tvalid wgt_tdata* wgt_tlast}]
set_output_delay {*}$compute -min 0 [get_ports {wgt_tvalid wgt_tdata* wgt_tlast}]

# Register port
set_input_delay {*}$register -max 2250 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# They carry nothing in this mode, and scan_in reaches only scan-data pins. The scan controller holds
# scan_in steady while scan_en is 0, so we give it 100 ps, which leaves the route from the south edge
# to the tops of the stacks its time. scan_out keeps half the period, so that the ends of the chains
# stay bounded. Chains 0 to 15 run on clk and chain 16 on clk_reg, as in shift mode.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend compute_scan_in "scan_in\[$chain\]"
    lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 100 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 588 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$register -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 588 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]
# Timed, scan_en is bounded to one clk period from the pin and has no clock of its own, because it
# reaches the flops of both clocks. The flow times it only so that its net gets a buffer tree to
# every scan flop and the shift paths get hold repair. Sign-off holds it at 0 here and at 1 in shift
# mode, so the bound is no budget of the port.
if {$scan_enable_timed} {
    set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en]
}

# Resets
# rst_n and rst_reg_n are asynchronous at the pins and each meets a two-flop synchronizer in its
# own domain. We bound the wire to the first stage to one period of that domain and drop hold,
# which has no meaning for an asynchronous edge.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossings
# Paths between the two domains end either on a synchronizer's first stage (request and
# acknowledge) or on the request's address, data and the read data, which the far side takes only
# after the synchronized handshake has changed and which stay steady until the handshake returns.
# We bound each to one clk period, so that a word lands well before the two-flop synchronizer
# passes its handshake, and drop hold, which the handshake covers.
set register_flops [all_registers -clock clk_reg]
set compute_flops [all_registers -clock clk]
set_max_delay 1176 -ignore_clock_latency -from $register_flops -to $compute_flops
set_false_path -hold -from $register_flops -to $compute_flops
set_max_delay 1176 -ignore_clock_latency -from $compute_flops -to $register_flops
set_false_path -hold -from $compute_flops -to $register_flops
