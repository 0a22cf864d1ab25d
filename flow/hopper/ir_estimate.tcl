# Static drop of the placed hopper, fed over its M6 supply pins
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 9_place TT
estimate_parasitics -placement

# The SRAMs draw the power of the IR rule, 4 mW for the group table and 2 mW
# for each other macro. The cells draw what the timer gives at its default
# activity.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$master eq "fakeram_256x128" ? 0.004 : 0.002}]
  }
}
report_power > $build/reports/ir_power.txt

# The top joins every M6 pin from above, so each pin is a source along its
# whole length, one point every strap pitch.
set unit [$block getDbUnitsPerMicron]
set volts {VDD 0.7 VSS 0.0}
set report [open $build/reports/ir_estimate.txt w]
foreach net_name {VDD VSS} {
  set sources $build/reports/ir_$net_name.vsrc
  set out [open $sources w]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach shape [$pin getBoxes] {
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $unit}]
      for {set x [expr {[$shape xMin] / double($unit) + 1.0}]} {$x < [$shape xMax] / double($unit)} {set x [expr {$x + 5.4}]} {
        puts $out [format "%.3f, %.3f, 0.2, %.2f" $x $y [dict get $volts $net_name]]
      }
    }
  }
  close $out
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/reports/ir_$net_name.csv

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
  puts $report [format "%s worst drop %.2f mV (%.2f%% of 0.7 V) at %s" $net_name [expr {$worst * 1000}] \
    [expr {$worst / 0.7 * 100}] $where]
}
close $report
