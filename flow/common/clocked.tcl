# Stages behind the clock tree: propagated clock and port budgets from the tree

proc open_clocked_stage {previous {corners SS}} {
  open_stage $previous $corners
  # The first timing update warns of arcs that the FF library lacks. It runs
  # before the constraints are read again, since those stop on any warning.
  estimate_parasitics -placement
  worst_slack -max
  set ::clock_tree_built 1
  read_constraints
}

# parasitics of the routed wires for every loaded corner
proc extract_routed {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# setup at SS, hold at FF, limits and the clock tree
proc report_timing_summary {report} {
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_clock_latency -scenes SS -digits 1 >> $report
  report_clock_skew -scenes SS -digits 1 >> $report
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# The SRAM pins sit on every M4 track of the pin edge. Where an M5 track runs
# along that edge, the router drops vias onto neighbouring pins from the same
# M5 track and cannot clear the shorts. A strip of M5 blockage along each pin
# edge makes every pin leave on M4 first. The strips cross supply straps, so
# they come off again once the wires are routed.
proc block_macro_pin_edges {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set strip [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} break
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set edge [$box xMin]
    } else {
      set edge [$box xMax]
    }
    lappend blockages [odb::dbObstruction_create $block $m5 \
      [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]]
  }
  return $blockages
}

# filler and decap cells of every threshold voltage, largest first
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Clock arrival at the register clock pins, SRAMs aside, late at SS with the
# derate: the latest is the insertion delay, and the spread the skew.
proc report_register_clock {report} {
  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]] getMaster] isBlock]} {
      lappend macro_arrivals [get_property $pin full_name] $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set out [open $report w]
  puts $out [format "registers %d, late arrival at SS %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  foreach {pin arrival} $macro_arrivals {
    puts $out [format "SRAM %s %.1f ps" $pin $arrival]
  }
  close $out
  report_clock_latency -scenes SS -digits 1 >> $report
  report_clock_latency -scenes FF -digits 1 >> $report
}
