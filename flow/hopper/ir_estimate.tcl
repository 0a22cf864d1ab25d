# Static drop of the placed or routed hopper, fed over its M6 supply pins
source flow/common/settings.tcl
source flow/hopper/config.tcl

# placed stage unless IR_STAGE names another
set stage 9_place
if {[info exists ::env(IR_STAGE)]} {
  set stage $::env(IR_STAGE)
}
open_stage $stage TT
estimate_parasitics -placement

# At the default activity the cells draw five to ten times their power in the
# bench workload at sign-off (2.0 mW), and the surplus makes hot spots beside
# the SRAMs that sign-off never sees. So the cells are scaled to 2.0 mW. The
# SRAMs keep the timer's power, which is close to the workload's, plus the IR
# rule's estimate: 4 mW for the group table and 2 mW for each other macro.
set cell_watts 0.002
set cell_total 0.0
set cell_power {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {[[$inst getMaster] isBlock]} {
    set extra_watts [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 0.004 : 0.002}]
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$watts + $extra_watts}]
  } else {
    dict set cell_power [get_full_name $cell] $watts
    set cell_total [expr {$cell_total + $watts}]
  }
}
set scale [expr {$cell_watts / $cell_total}]
dict for {name watts} $cell_power {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}

# power report
set out [open $build/reports/ir_power.txt w]
puts $out [format "cells at the default activity %.2f mW, scaled by %.3f to %.2f mW" \
  [expr {$cell_total * 1000}] $scale [expr {$cell_watts * 1000}]]
close $out
report_power -instances [get_cells -filter "ref_name =~ fake*" *] >> $build/reports/ir_power.txt

# The top joins every M6 pin along its whole length, so the pins themselves
# are the sources, as they are at sign-off.
set volts {VDD 0.7 VSS 0.0}
set limit_pct 0.5
set misses {}
set report [open $build/reports/ir_estimate.txt w]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $build/reports/ir_$net_name.csv

  # worst drop over the instance pins of the net
  set csv [open $build/reports/ir_$net_name.csv]
  gets $csv
  set worst 0.0
  set where ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - [dict get $volts $net_name])}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $csv
  if {$where eq ""} {
    error "ir: no instance pin of $net_name in $build/reports/ir_$net_name.csv"
  }
  set drop_pct [expr {$worst / 0.7 * 100}]
  puts $report [format "%s worst drop %.2f mV (%.2f%% of 0.7 V) at %s" $net_name [expr {$worst * 1000}] $drop_pct $where]
  if {$drop_pct > $limit_pct} {
    lappend misses $net_name
  }
}
puts $report [expr {$misses eq "" ? "PASS drop at most $limit_pct%" : "FAIL drop over $limit_pct% on $misses"}]
close $report
if {$misses ne ""} {
  error "ir: drop over $limit_pct% on $misses"
}
