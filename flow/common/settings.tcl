# Kit, corners and stage checkpoints shared by the hopper and the top

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap macro $macro_names { string cat $platform/lef/$macro.lef }]

# Liberty of one corner (SS, TT or FF) with every threshold voltage. The SRAM
# views are typical-only and serve each corner, with the derate of the SDC.
proc corner_libs {corner} {
  global nldm macro_names
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    lappend libs $nldm/$macro.lib
  }
  return $libs
}

proc read_corners {corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# cells the back end may add
proc bar_cells {} {
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
  unset_dont_use {HB*}
}

# settings of the installed router, once a design is loaded
proc router_settings {} {
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    uplevel #0 [list source $::env(PNR_HOOK)]
  }
}

# Constraints of the functional mode. A query that matches nothing only warns
# in the timer, so any warning while they are read stops the stage.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*WARNING.*$} $messages warning]} {
    error "constraints: $warning"
  }
}

# Stage checkpoints. Each stage opens the database of the one before and
# writes its own database and DEF.
proc open_stage {previous {corners SS}} {
  global build platform
  read_corners $corners
  read_db $build/$previous.odb
  read_constraints
  source $platform/setRC.tcl
  bar_cells
  router_settings
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# checks that stop a stage
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "timing: $messages"
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set taken [$other getBBox]
      if {[$box xMin] < [$taken xMax] && [$taken xMin] < [$box xMax] && [$box yMin] < [$taken yMax] && [$taken yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# placement-stage timing summary
proc report_stage {name} {
  global build
  estimate_parasitics -placement
  set report $build/reports/$name.txt
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # cells by threshold voltage, taps and macros aside
  set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr count $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  set out [open $report a]
  dict for {vt cells} $count {
    puts $out [format "cells %-2s %6d  %5.1f%%" $vt $cells [expr {100.0 * $cells / max($total, 1)}]]
  }
  puts $out "cells total $total"
  close $out
}

