# Flat timing of the top with its eight hoppers, both modes at every corner
source scripts/flat_design.tcl
set check flat-timing
if {[llength $missing]} {
  verdict $check [join $missing "; "] 0
}

set reports $::env(REPORTS)
file mkdir $reports
set worst {setup {inf ""} hold {inf ""}}
set negative 0

if {[catch {
  read_libraries
  read_verilog $::env(HOPPER_NETLIST)
  read_verilog $::env(TOP_NETLIST)

  # Routed parasitics, so the SDC's propagated clocks and port reference pins apply.
  set ::clock_tree_built 1
  foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    link_flat
    if {$mode eq "func"} {
      report_parasitic_annotation > $reports/annotation.txt
      set handle [open $reports/annotation.txt]
      if {[regexp {Found (\d+) unannotated drivers} [read $handle] -> unannotated]} {
        puts "$check  $unannotated drivers without parasitics"
      }
      close $handle
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc
    derate_macros

    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach {kind side} {setup max hold min} {
        set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        puts [format "$check  %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $kind $slack $total]
        if {$slack < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slack "$mode $corner"]
        }
        if {$slack < 0} {
          incr negative
        }
        report_checks -scenes $corner -path_delay $side -group_path_count 5 -format full_clock_expanded \
          -digits 1 > $reports/${mode}_${corner}_$kind.txt
      }
    }
  }
} message]} {
  verdict $check "stopped: [lindex [split $message \n] 0]" 0
}

lassign [dict get $worst setup] setup setup_where
lassign [dict get $worst hold] hold hold_where
verdict $check [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s)" $setup $setup_where $hold $hold_where] \
  [expr {$negative == 0}]
