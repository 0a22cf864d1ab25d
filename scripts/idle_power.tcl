# Idle against full-load standard-cell power of the flat design at TT, from the two dumps
source scripts/flat_design.tcl
set check idle-power
set limit_pct 15.0
if {[info exists ::env(IDLE_LIMIT_PCT)]} {
  set limit_pct $::env(IDLE_LIMIT_PCT)
}

foreach file [list $::env(TOP_NETLIST) $::env(HOPPER_NETLIST) $::env(VCD_WORKLOAD) $::env(VCD_IDLE)] {
  if {![file isfile $file]} {
    verdict $check "no $file" 0
  }
}

# Power of every cell group for the activity of one dump, in watts. Each
# dump is read into a freshly linked design, so no activity of the other
# run is left over.
proc group_power {vcd window report} {
  global missing
  if {[llength $missing]} {
    link_design bhs_top
  } else {
    link_flat
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FUNC)
  lassign $window begin end
  read_vcd -scope $::env(SCOPE) -nets -begin_time $begin -end_time $end $vcd

  # Pins left without activity from the dump would take a default guess.
  report_activity_annotation > $report.annotation
  set handle [open $report.annotation]
  set counts [read $handle]
  close $handle
  if {![regexp -line {^vcd\s+(\d+)} $counts -> read] || ![regexp -line {^unannotated\s+(\d+)} $counts -> unread]} {
    error "no annotation counts in $report.annotation"
  }
  if {$unread > 0.05 * ($read + $unread)} {
    error "$unread of [expr {$read + $unread}] pins have no activity from [file tail $vcd]"
  }

  report_power -digits 6 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  return $text
}

# Standard-cell power is the total less the macros (the SRAMs, whose views
# are typical-only) and pads, from the group table of the report.
proc standard_power {text} {
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups $group $total
    }
  }
  foreach group {Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double [dict get $groups $group]]} {
      error "no $group line in the power report"
    }
  }
  expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}
}

set reports $::env(REPORTS)
file mkdir $reports
if {[catch {
  read_libraries
  read_verilog $::env(HOPPER_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set parasitics [expr {[llength $missing] ? "no parasitics, pin loads only" : "routed parasitics"}]
  if {![llength $missing]} {
    set ::clock_tree_built 1
  }
  set full [standard_power [group_power $::env(VCD_WORKLOAD) $::env(WINDOW_WORKLOAD) $reports/workload.txt]]
  set idle [standard_power [group_power $::env(VCD_IDLE) $::env(WINDOW_IDLE) $reports/idle.txt]]
} message]} {
  verdict $check "stopped: [lindex [split $message \n] 0]" 0
}

if {$full <= 0} {
  verdict $check "no full-load power" 0
}
set share [expr {100.0 * $idle / $full}]
puts [format "$check  workload %.2f mW, idle %.2f mW of standard cells at TT, %s" [expr {$full * 1e3}] \
  [expr {$idle * 1e3}] $parasitics]
verdict $check [format "idle at %.1f%% of full load (limit %g%%)" $share $limit_pct] [expr {$share <= $limit_pct}]
