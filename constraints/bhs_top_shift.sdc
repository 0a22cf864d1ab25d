# bhs_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift
# scan_en high selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# ports
# Every data port gets a quarter of the shift period outside, on the clock of the logic behind it. In shift
# only the chains move data, so the functional budgets do not apply here.
set core_in [get_ports {bm_valid bm_desc[*] rel_ready copy_credit[*] slot_sync
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_out [get_ports {bm_ready bm_count_valid bm_count[*] rel_valid rel_handle[*]
    copy_valid[*] copy_footprint[*] copy_desc[*] bf_valid[*] bf_footprint[*] bf_idle[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[10]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[10]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register_port -max 2500 $reg_in
set_input_delay {*}$register_port -min 0 $reg_in
set_output_delay {*}$register_port -max 2500 $reg_out
set_output_delay {*}$register_port -min 0 $reg_out

# resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only two-stage synchronizers in their own domain,
# and hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register bridge crossing
# The two clocks stay asynchronous in shift, and each chain holds one domain, so only capture paths of the
# four-phase handshake cross. They keep a one-period bound on the skew between bits, and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
