# First global placement, timing driven, before the scan chains exist
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 5_scan_swap {SS FF}
read_hopper_views {SS FF}

set_routing_layers -signal M2-$max_routing_layer
# Delay cells are left to hold repair after the clock tree; here they would stand in for weak buffers.
set_dont_use {HB*}
global_placement -timing_driven -density $place_density

report_stage 6_global_place
set report $build/reports/6_global_place_corners.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -sort_by_slack -digits 1 >> $report
save_stage 6_global_place
