# Routing demand of the placed top, from a global route that is not kept
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 8_place
read_hopper_views SS

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
