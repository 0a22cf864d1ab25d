# Electrical and setup repair, then legal placement
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 8_scan_stitch {SS FF}

set_routing_layers -signal M2-$max_routing_layer

# port stages at x1 or stronger
# Synthesis may give the cells next to a port the weak xp sizes, but the
# port paths are budgeted against the neighbours, and such cells cost the
# aging top 28.5 ps of setup in release 1.1. Every cell that an input port
# drives and every cell that drives an output port takes its x1 twin, or x2
# where the kit has no x1; functions that exist only in xp sizes stay.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] eq "clk"} continue
  foreach iterm [$net getITerms] {
    if {[$term getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)xp\d+_ASAP7_75t_(\w+)$} $master -> function vt]} continue
    set twin NULL
    foreach drive {1 2} {
      set twin [$db findMaster ${function}x${drive}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} break
    }
    if {$twin eq "NULL"} {
      dict incr kept $master
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
}
puts "port stages: $swapped cells sized to x1 or x2, xp-only functions kept: $kept"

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
