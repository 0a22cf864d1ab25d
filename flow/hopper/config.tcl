# Hopper settings by stage

# floorplan
# The core holds 4,301 um2 of scan-inserted cells and taps (FOOTPRINTS 24) at
# 50% beside 4,485 um2 of macros and halos: 13,087 um2, a whole number of rows
# and sites.
set core_width 114.48
set core_height 114.48
set core_margin 1.08
set max_routing_layer M6

# macros
set macro_halo 1.35
set macro_gap 1.08
# The channel between the group table and the plans is two halos wide, so it
# keeps no rows. The table's upper pins leave it on M6 over the plans.
set plan_channel 2.7
# Row pieces shorter than this beside a macro get no tap, so they are cut.
set min_row_piece 14.0
set macro_roles {
  group_table {fakeram_256x128 *}
  plan0 {fakeram7_128x64 *plan0*}
  plan1 {fakeram7_128x64 *plan1*}
  node0 {fakeregfile_128x64 *u_node0*}
  node1 {fakeregfile_128x64 *u_node1*}
  desc0 {fakeregfile_128x64 *u_desc0*}
  desc1 {fakeregfile_128x64 *u_desc1*}
  bits0 {fakeregfile_64x64 *u_bits0*}
  bits1 {fakeregfile_64x64 *u_bits1*}
}
set macro_orientation {
  group_table MY plan0 MY plan1 MY
  node1 MY bits1 MY desc1 MY
  node0 R0 bits0 R0 desc0 R0
}
# The copy channel is ten M5 strap steps wide plus the halos.
set copy_channel 30.24

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_bitmap_m5 {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5}

# taps
set tap_distance 25

# placement
set place_density 0.62
set max_fanout 32

# scan: chains of each clock port, and the stripe width of the snake order
set scan_chains {clk 4}
set scan_stripe 6.0
set scan_sync_stage *first_stage*

# spare cells
# A cluster holds 20 gates in the mix that this library's netlists use most
# and a tie cell of each value, so two clusters serve a fix of 40 gates. NAND,
# AOI and XOR inputs sit on the high tie and the rest on the low one. The grid
# keeps every row point within spare_distance of a cluster, and the units
# where fixes are likely get a cluster of their own at the centre of their
# cells, which also holds four scan flops for a fix of 4 flops in that unit.
# Flops stand only there: on the free-running clock, the 58 flops of the
# earlier plan (two in every cluster) and their tree cost the block 3.6 points
# of idle power (run 049).
set spare_mix {
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  NAND2xp5_ASAP7_75t_R 3
  NOR2xp33_ASAP7_75t_R 3
  AOI21xp5_ASAP7_75t_R 2
  OAI21xp5_ASAP7_75t_R 2
  AOI22xp5_ASAP7_75t_R 1
  OAI22xp5_ASAP7_75t_R 3
  XOR2xp5_ASAP7_75t_R 1
}
set spare_unit_mix [concat $spare_mix {SDFHx1_ASAP7_75t_R 4}]
set spare_high_inputs {NAND* AOI* XOR*}
set spare_grid {5 5}
set spare_units {
  registers u_regs.* clk
  pick u_dwell.u_pick.* clk
  copy u_queue.u_copy.* clk
  footprints u_queue.u_footprints.* clk
}
set spare_distance 30.0
set spare_fix {40 4}
