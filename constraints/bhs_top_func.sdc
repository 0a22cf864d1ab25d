# bhs_top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan held off
# Held low, scan_en keeps every scan flop on its D input and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# buffer manager, north edge
set bm_in [get_ports {bm_valid bm_desc[*]}]
set bm_out [get_ports {bm_ready bm_count_valid bm_count[*]}]
set_input_delay {*}$core -max 500 $bm_in
set_input_delay {*}$core -min 0 $bm_in
set_output_delay {*}$core -max 500 $bm_out
set_output_delay {*}$core -min 0 $bm_out

# release port, north edge
set_input_delay {*}$core -max 560 [get_ports rel_ready]
set_input_delay {*}$core -min 0 [get_ports rel_ready]
set_output_delay {*}$core -max 560 [get_ports {rel_valid rel_handle[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_valid rel_handle[*]}]

# copy ports and credits, south edge
set copy_out [get_ports {copy_valid[*] copy_footprint[*] copy_desc[*]}]
set_input_delay {*}$core -max 680 [get_ports {copy_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {copy_credit[*]}]
set_output_delay {*}$core -max 680 $copy_out
set_output_delay {*}$core -min 0 $copy_out

# beamformer reports and slot sync
set bf_out [get_ports {bf_valid[*] bf_footprint[*] bf_idle[*]}]
set_output_delay {*}$core -max 625 $bf_out
set_output_delay {*}$core -min 0 $bf_out
set_input_delay {*}$core -max 625 [get_ports slot_sync]
set_input_delay {*}$core -min 0 [get_ports slot_sync]

# register port on reg_clk
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_port -max 4000 $reg_in
set_input_delay {*}$register_port -min 0 $reg_in
set_output_delay {*}$register_port -max 4000 $reg_out
set_output_delay {*}$register_port -min 0 $reg_out

# scan ports
# The chains exist in this mode too, so their ends are timed on their own clock with a tenth of the period
# outside.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 125 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 125 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$register_port -max 1000 [get_ports {scan_in[10]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$register_port -max 1000 [get_ports {scan_out[10]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[10]}]

# resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only two-stage synchronizers in their own domain.
# The bound keeps the pin-to-first-stage wire within one core cycle, and hold has no meaning for an
# asynchronous edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register bridge crossing
# Request, address and data cross reg_clk to clk, acknowledge and read data cross back, in a four-phase
# handshake whose data stay stable while the synchronized level travels. One core cycle bounds the skew
# between the bits of each bus, and hold across asynchronous clocks is meaningless.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
