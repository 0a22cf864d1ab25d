# Global route with repair, detailed route and antenna check
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
open_clocked_stage 10_cts {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# SRAM pins off the M4 tracks have no access point for the router, which
# then stops only after the global route. Check them first.
set block [ord::get_db_block]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[lsearch -exact -integer -sorted $m4_tracks $pin_y] < 0} {
      incr off
    }
  }
  if {$off} {
    error "[$inst getName]: $off pins lie off the M4 tracks, so the macro must be placed on the track grid"
  }
}

set pin_edge_blockages [block_macro_pin_edges]

# global route
# An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $build/reports/11_congestion.rpt -verbose

# Repair on global-route parasitics, limits last. The hold cells drive their
# nets slowly, so slew and load keep 10% in hand for the routed wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/11_congestion_repair.rpt
check_placement

# timing at global route
estimate_parasitics -global_routing
report_timing_summary $build/reports/11_global_route.txt
save_stage 11_global_route

# Detailed routing takes most of the run, so a layout that is far from
# timing here goes back to the clock tree stage instead.
set setup_floor -12.5
set hold_floor -5.0
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  error [format "global route: setup %.1f ps, hold %.1f ps, short of %.1f and %.1f" \
    $setup_slack $hold_slack $setup_floor $hold_floor]
}

# antennas on global routes
set antenna_report $build/reports/11_antenna.txt
if {[check_antennas -report_file $antenna_report]} {
  repair_antennas -ratio_margin 10
  check_placement
}

# detailed route
detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {[check_antennas -report_file $antenna_report]} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}

foreach blockage $pin_edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# The database is written before extraction, which drops the router's patches.
save_stage 11_route

# timing on extracted wires
extract_routed 11_route
set report $build/reports/11_route.txt
report_timing_summary $report
report_register_clock $build/reports/11_route_clock.txt
set out [open $report a]
puts $out "router violations $violations"
puts $out "antenna violations [check_antennas -report_file $antenna_report]"
close $out
if {$violations} {
  error "router: $violations violations left, see $build/reports/11_route_drc.rpt"
}
