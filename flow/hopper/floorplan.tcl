# Hopper outline, rows and tracks
source flow/common/settings.tcl
source flow/hopper/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners SS
read_verilog $build/synth.v
link_design $design
read_constraints
source $platform/setRC.tcl
router_settings

# The core is a whole number of rows (0.27 um) and sites (0.054 um), and the
# margin keeps edge pins clear of macros that stand flush with the core.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

report_design_area
save_stage 1_floorplan
