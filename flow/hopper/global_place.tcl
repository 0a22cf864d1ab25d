# First global placement, timing driven, before the scan chains exist
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 6_scan_swap

set_routing_layers -signal M2-$max_routing_layer
global_placement -timing_driven -density $place_density

report_stage 7_global_place
save_stage 7_global_place
