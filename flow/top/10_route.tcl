# Global route with repair, a timing gate, then detailed route
source flow/common/settings.tcl
source flow/top/config.tcl
source flow/common/clocked.tcl
source flow/top/clocked.tcl
open_top_clocked_stage 9_cts {SS FF}

# Over a hopper only M7 is free, so every wire that crosses the other row climbs to M7 there, and its
# repeaters can stand only in the rows of the channels and strips.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# global route
# An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $build/reports/10_congestion.rpt -verbose

# repair on global-route parasitics
# Delay cells serve hold repair alone. Left free, slew and setup repair took them as weak buffers.
set_dont_use {HB*}
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15
unset_dont_use {HB*}
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_congestion_repair.rpt
check_placement
global_connect
check_supplies

# timing at global route
estimate_parasitics -global_routing
report_timing_summary $build/reports/10_global_route.txt
report_top_clock $build/reports/10_global_route_clock.txt
save_stage 10_global_route

# A layout that misses by more than this at global route goes back to the clock tree stage, because
# detailed routing takes most of the run and seldom gains back more.
set setup_floor -10.0
set hold_floor -5.0
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
    error [format "global route: setup %.1f ps, hold %.1f ps, short of %.1f and %.1f" \
        $setup_slack $hold_slack $setup_floor $hold_floor]
}

# detailed route
detailed_route -output_drc $build/reports/10_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The database is written before extraction, which drops the router's patches.
save_stage 10_route

# timing on extracted wires
extract_routed 10_route
set report $build/reports/10_route.txt
report_timing_summary $report
report_top_clock $build/reports/10_route_clock.txt
set out [open $report a]
puts $out "router violations $violations"
close $out
if {$violations} {
    error "router: $violations violations left, see $build/reports/10_route_drc.rpt"
}
