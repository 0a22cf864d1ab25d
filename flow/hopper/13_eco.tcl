# Timing and electrical ECO rounds on the routed, filled layout
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
open_clocked_stage 12_fill {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# Each net is known by its pins and their places, so the nets that a round
# touches can be found afterwards and routed again.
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

# The layout is written before each extraction, which drops the router's
# patches, so it goes on unchanged when no round runs.
save_stage 13_eco
write_verilog -remove_cells $fill_cells $build/13_eco.v

# A round runs while an end misses its margin or a limit is broken, three
# rounds at most. The margins cover the difference between this extraction
# and sign-off's, which read setup 7 ps better and hold 1 ps worse on a trial
# layout. Hold keeps 10 ps, because flat timing across both levels reads
# hold inside a hopper 4 to 6 ps worse than the hopper alone. The hold cells
# drive their nets slowly, and a round that repairs slew on estimated wires
# left them a few ps over the limit once routed, so slew and load keep 10% in
# hand.
set setup_margin 10
set hold_margin 10
set slew_margin 10
set max_rounds 3
set round 0
set violations 0
while 1 {
  extract_routed 13_eco
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "after ECO round %d: setup %.1f ps, hold %.1f ps, %d limit violations" \
    $round $setup_slack $hold_slack $limit_violations]
  if {$round == 0} {
    report_timing_summary $build/reports/13_eco_start.txt
  }
  set clean [expr {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $limit_violations == 0}]
  if {$clean || $round == $max_rounds} break
  incr round

  remove_fillers
  set before [net_pins $block]
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair, limits last, then legalize with the unchanged cells held, so that
  # only new and resized cells move.
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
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
  puts "ECO round $round: $rerouted nets to route again"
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
  save_stage 13_eco
  write_verilog -remove_cells $fill_cells $build/13_eco.v
  if {$violations} break
}

set report $build/reports/13_eco.txt
report_timing_summary $report
report_register_clock $build/reports/13_eco_clock.txt
set out [open $report a]
puts $out "ECO rounds $round"
puts $out "router violations $violations"
close $out
if {$violations} {
  error "router: $violations violations left after ECO round $round, see $build/reports/13_eco_drc.rpt"
}
if {!$clean} {
  error [format "ECO: setup %.1f ps, hold %.1f ps and %d limit violations left after %d rounds" \
    $setup_slack $hold_slack $limit_violations $round]
}
