# Timing and electrical ECO on the routed, filled layout
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
open_clocked_stage 12_fill {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# Each net is known by its pins and their places, so the nets that the
# repair touches can be found afterwards and routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}

# timing on the extracted layout
extract_routed 13_eco_start
report_timing_summary $build/reports/13_eco_start.txt

# A round runs when an end misses its margin or a limit is broken. The
# margins cover the difference between this extraction and sign-off's, which
# read setup 7 ps better and hold 1 ps worse on a trial layout.
set setup_margin 10
set hold_margin 5
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d limit violations" \
  $setup_slack $hold_slack $limit_violations]

set violations 0
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limit_violations > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set before [net_pins $block]
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair, then legalize with the unchanged cells held, so that only new and
  # resized cells move.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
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

  # wires of the touched nets off, then route them again
  set after [net_pins $block]
  set rerouted 0
  dict for {name places} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/13_eco_congestion.rpt

  set pin_edge_blockages [block_macro_pin_edges]
  detailed_route -output_drc $build/reports/13_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
  }

  # fill again
  filler_placement $fill_cells
  global_connect
  check_placement
  check_supplies
}

save_stage 13_eco
write_verilog -remove_cells $fill_cells $build/13_eco.v

extract_routed 13_eco
set report $build/reports/13_eco.txt
report_timing_summary $report
report_register_clock $build/reports/13_eco_clock.txt
drt::check_drc -output_file $build/reports/13_eco_drc_check.rpt
if {$violations} {
  error "router: $violations violations left after the ECO, see $build/reports/13_eco_drc.rpt"
}
