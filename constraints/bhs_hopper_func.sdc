# Gossau-BHS hopper constraints, functional mode, in ps and fF

# The shift mode's file sets hopper_mode and reads this one.
set mode func
if {[info exists hopper_mode]} {
  set mode $hopper_mode
  unset hopper_mode
}

# clk
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1250 [get_ports clk]
}
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "shift"} {
  # Shift mode holds every scan flop on its SI input and opens the clock gates.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds the scan multiplexers on D and leaves the clock gates to their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM views are typical-only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Every port of the hopper faces the top level, so each budget is the top's
# share of the cycle, counted from the mean clock arrival at the hopper's
# registers. We take the top's registers at 55 ps clock-to-output (DFFHQNx1,
# SS), 60 ps for each 100 um of buffered M4/M5 wire, 20 ps of setup at a top
# register, and 40 ps for the arrival difference between top and hopper
# registers (part of the 100 ps die skew).
#
#   broadcast (bc_*) from the column register, at most 100 um:
#     55 + 60 + 40 = 155 ps, budget 250 ps
#   member and space flags (bc_member, bc_space) to the column gather register:
#     60 + 20 + 40 = 120 ps, budget 250 ps
#   slot strobe (ss_*) and register bus (rb_*) from the west strip, up to 420 um:
#     55 + 250 + 40 = 345 ps, budget 400 ps in and out
#   release tokens (tok_*) to and from the skids at the north centre, up to 300 um:
#     55 + 180 + 40 = 275 ps, budget 400 ps in and out
#   copy port and credits (copy_*): the top's port budget of 680 ps, plus
#     80 ps across the south row on M7 and 40 ps of arrival difference, 800 ps
#   beamformer report (bf_*): 625 + 80 + 40 = 745 ps, budget 750 ps
#   reset (rst_n) from the top's last reset stage beside the hopper, 250 ps
#   scan ports to and from the next hopper across a 10 um channel, 250 ps
#
# Minimum delays are 0, so hold is closed inside the hopper.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget_in {delay ports} {
  upvar 1 outside outside
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
proc budget_out {delay ports} {
  upvar 1 outside outside
  set_output_delay {*}$outside -max $delay [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# north edge
budget_in 250 {bc_valid bc_borrow bc_desc[*]}
budget_out 250 {bc_member bc_space}
budget_in 400 {ss_valid ss_index[*] ss_next[*]}
budget_in 400 {rb_valid rb_write rb_addr[*] rb_wdata[*]}
budget_out 400 {rb_ack rb_rdata[*]}
budget_out 400 {tok_valid tok_handle[*]}
budget_in 400 {tok_ready}

# south edge
budget_out 800 {copy_valid copy_footprint[*] copy_desc[*]}
budget_in 800 {copy_credit}
budget_out 750 {bf_valid bf_footprint[*] bf_idle}

# west and east edges
budget_in 250 {rst_n scan_en scan_in[*]}
budget_out 250 {scan_out[*]}
