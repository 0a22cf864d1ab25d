# Electrical and setup repair, then legal placement
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 8_scan_stitch {SS FF}

set_routing_layers -signal M2-$max_routing_layer

# A fanout limit of the flow alone, not of the SDC: it gives scan_en, the
# reset and wide enables buffer trees. Repair leaves alone a net that case
# analysis holds, so scan_en is freed while the design is repaired.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
check_supplies
check_constrained

report_stage 9_place
set report $build/reports/9_place_corners.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
save_stage 9_place

# congestion of this placement, from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $build/reports/9_place_congestion.rpt
