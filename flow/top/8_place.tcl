# Repair and legal placement
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 7_scan_stitch {SS FF}
read_hopper_views {SS FF}

set_routing_layers -signal M2-$max_routing_layer
# Delay cells are left to hold repair after the clock tree; here they would stand in for weak buffers.
set_dont_use {HB*}

# Every port that switches gets a buffer. The fanout limit belongs to the flow alone, not to the SDC: it gives
# scan_en and the reset leaves buffer trees, and scan_en under case analysis needs -case_ports.
buffer_ports
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

report_stage 8_place
set report $build/reports/8_place_corners.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Utilization is the standard-cell area, taps and ties included, over the core less the hoppers and their
# halos.
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set w [ord::dbu_to_microns [$master getWidth]]
    set h [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set blocked [expr {$blocked + ($w + 2 * $hopper_halo) * ($h + 2 * $hopper_halo)}]
    } else {
        set cell_area [expr {$cell_area + $w * $h}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set figures [open $build/reports/8_place_figures.txt w]
puts $figures [format "cells %d\ncell_area_um2 %.1f\nutilization_pct %.2f" $cells $cell_area \
    [expr {100 * $cell_area / ($core_area - $blocked)}]]
close $figures

save_stage 8_place
