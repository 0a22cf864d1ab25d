# Flat timing of the top with its eight hoppers, both modes at one corner
source scripts/flat_design.tcl
set check flat-timing
if {[llength $corners] != 1} {
  verdict $check "give one corner a session, not '$corners'" 0
}
set corner [lindex $corners 0]
if {[llength $missing]} {
  verdict "$check  $corner" [join $missing "; "] 0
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
    set hoppers [link_flat]

    # every loaded net annotated
    if {$mode eq "func"} {
      lassign [unannotated_drivers $reports/annotation_$corner.txt] loaded idle partial
      puts "$check  $corner [llength $loaded] loaded and $idle unloaded drivers without parasitics, $partial partly annotated"
      foreach pin [lrange $loaded 0 9] {
        puts "$check  $corner no parasitics: $pin"
      }
      set unannotated [expr {[llength $loaded] + $partial}]
    }

    set ::env(SIGNOFF_MODE) $mode
    set means [read_top_sdc $sdc $hoppers {clk reg_clk}]
    derate_macros
    dict for {clock mean} $means {
      puts [format "$check  %-5s %-2s %-7s mean arrival %.1f ps over the top's registers, reference %s" $mode $corner \
        $clock {*}$mean]
    }

    set scene [lindex [sta::scenes] 0]
    foreach {kind side} {setup max hold min} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "$check  %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $kind $slack $total]
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $mode]
      }
      if {$slack < 0} {
        incr negative
      }
      report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/${mode}_${corner}_$kind.txt
    }
  }
} message]} {
  verdict "$check  $corner" "stopped: [lindex [split $message \n] 0]" 0
}

lassign [dict get $worst setup] setup setup_mode
lassign [dict get $worst hold] hold hold_mode
verdict "$check  $corner" [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s), %d loaded nets without parasitics" \
  $setup $setup_mode $hold $hold_mode $unannotated] [expr {$negative == 0 && $unannotated == 0}]
