# First global placement, timing driven, before the scan chains exist
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 6_scan_swap

# The placer weights nets by timing but changes no cell, so the stitched
# netlist stays the scan-inserted netlist that utilization and equivalence
# are judged on. Repair waits for detailed placement.
set_routing_layers -signal M2-$max_routing_layer
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

report_stage 7_global_place
save_stage 7_global_place
