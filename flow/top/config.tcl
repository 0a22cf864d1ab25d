# Top settings by stage

# hopper views: abstract LEF and one Liberty per corner
set hopper_views $::env(HOPPER_VIEWS)
set hopper_lef $hopper_views/bhs_hopper.lef

# floorplan
set channel 10.0
set strip_north 16.0
set strip_south 6.0
set strip_west 20.0
set strip_east 6.0
# Hopper origins and the die sit on a 0.576 um grid, the least step that keeps the M3 to M7 tracks of a
# hopper on the top's tracks (0.036, 0.048 and 0.064 um pitches), so its pins stay reachable.
set hopper_grid 0.576
set core_margin 1.08
set hopper_halo 1.0
# Soft lanes kept clear of logic for the clock trunk and spines
set clock_lane 2.16
set max_routing_layer M7

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.08}
set strap_m8 {-width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.6}
set strap_m9 {-width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.6}
# Bumps stand on a square array whose pitch is a quarter of the hopper column pitch, so every column sees
# the same bumps over its hottest macros.
set bumps_per_column 4
set bump_pad 16.0
# IR estimate, per hopper: macros by the IR rule, logic estimated
set hopper_macro_mw 20.0
set hopper_logic_mw 15.0

# taps
set tap_distance 25

# placement
set place_density 0.6
set max_fanout 24

# clock tree
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_span 90.0
set delay_buffer BUFx4_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Each stage reads the hopper's timing view at every corner it times.
proc read_hopper_views {corners} {
    foreach corner $corners {
        set view $::hopper_views/bhs_hopper_[string tolower $corner].lib
        if {[llength $corners] == 1} {
            read_liberty $view
        } else {
            read_liberty -corner $corner $view
        }
    }
}

# spare cells
# The hopper's cluster mix, with two scan flops in the units' clusters only.
# Rows lie only in the channels and strips, so a grid over the die would move
# most of its points onto the same channel rows. The clusters beside the
# register block, the release merge and the broadcast come first, and the rest
# stand wherever a row point is farthest from every cluster, which spaces them
# evenly along the channels and strips. The register front end's cluster has
# its flops on reg_clk.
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
set spare_unit_mix [concat $spare_mix {SDFHx1_ASAP7_75t_R 2}]
set spare_high_inputs {NAND* AOI* XOR*}
set spare_grid {0 0}
set spare_units {
  registers u_reg_core.* clk
  register_front u_reg_front.* reg_clk
  release u_release.* clk
  broadcast u_ingress.* clk
}
set spare_distance 50.0
# Clusters in the channel where a hopper's bus pins leave it took the places
# of the repeaters that drive those buses across the channels, and cost the
# copy ports 66 ps of setup (run 048), so they keep 10 um off those pins.
set spare_pin_clearance 10.0
set spare_fix {20 2}
set revision_cells u_top_regs.u_revision.*
