# Timing and electrical ECO on the routed, filled top
source flow/common/settings.tcl
source flow/top/config.tcl
source flow/common/clocked.tcl
source flow/top/clocked.tcl
open_top_clocked_stage 11_fill {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# A net's pins and their cells' places, so that the nets an edit touched can be found and routed again.
proc net_places {block} {
    set places {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set places [$net getName] $pins
    }
    return $places
}

# timing on the extracted layout
extract_routed 12_eco_start
report_timing_summary $build/reports/12_eco_start.txt

# A round runs when an end misses its margin or a limit is broken. The margins stand for the difference
# between this extraction and sign-off's.
set setup_margin 10
set hold_margin 5
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d limit violations" \
    $setup_slack $hold_slack $limit_violations]

set violations 0
set rerouted 0
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limit_violations > 0} {
    remove_fillers
    set before [net_places $block]
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repair, then legalize with every unchanged cell held, so only new and resized cells move
    global_route -start_incremental
    set_dont_use {HB*}
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin $hold_margin
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing $name]
            && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # touched nets lose their wires and are routed again
    dict for {name pins} [net_places $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/12_eco_congestion.rpt
    detailed_route -output_drc $build/reports/12_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]

    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies
}

save_stage 12_eco
write_verilog -remove_cells $fill_cells $build/12_eco.v

extract_routed 12_eco
set report $build/reports/12_eco.txt
report_timing_summary $report
report_top_clock $build/reports/12_eco_clock.txt
set out [open $report a]
puts $out "nets routed again $rerouted"
puts $out "router violations $violations"
close $out
# Utilization is the standard-cell area, taps and ties included, fill left out, over the core less the
# hoppers and their halos.
set cell_area 0.0
set cells 0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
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
set figures [open $build/reports/12_eco_figures.txt w]
puts $figures [format "cells %d\ncell_area_um2 %.1f\nutilization_pct %.2f" $cells $cell_area \
    [expr {100 * $cell_area / ($core_area - $blocked)}]]
close $figures

if {$violations} {
    error "router: $violations violations left after the ECO, see $build/reports/12_eco_drc.rpt"
}
