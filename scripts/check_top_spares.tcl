# Spare cells and revision byte of the top, checked on a placed DEF
# usage: CHECK_DEF=file.def HOPPER_LEF=bhs_hopper.lef openroad -no_init -exit scripts/check_top_spares.tcl
set failures 0

# Each check runs in a catch, so one that can't run counts as failed.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr failures
  } else {
    puts "PASS $name: $result"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_top_spares: $failures failed"
    exit 1
  }
  puts "check_top_spares: all passed"
  exit 0
}

check inputs {
  source scripts/spare_checks.tcl
  # The top settings read the hopper views folder from the environment, so
  # the abstract's own folder stands in when none is set.
  if {![info exists ::env(HOPPER_VIEWS)]} {
    set ::env(HOPPER_VIEWS) [file dirname $::env(HOPPER_LEF)]
  }
  source flow/top/config.tcl

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(HOPPER_LEF)
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(CHECK_DEF) holds no design"
  }
  format "%s, %d instances" [$block getName] [llength [$block getInsts]]
}
if {$failures} {
  finish
}

check spares {
  set clusters [spare_count]
  set cells 0
  dict for {tag members} $clusters {
    incr cells [dict size $members]
  }

  lassign [spare_reach $clusters] largest gate_reach flop_reach x y
  if {$largest > $spare_distance} {
    error [format "row point at %.1f %.1f is %.1f um from the nearest cluster, over %g um" $x $y $largest $spare_distance]
  }

  set tied [spare_ties $clusters]

  # The top's chains run through the hoppers, so a spare flop is only held
  # to a driven SI and a loaded QN. SI on its own QN is the unstitched state.
  set flops [spare_flops $clusters]
  foreach flop $flops {
    set name [$flop getName]
    lassign [source_of [[$flop findITerm SI] getNet]] kind driver
    if {$kind eq "none"} {
      error "SI of $name has no driver"
    }
    if {$kind eq "cell" && $driver eq $flop} {
      error "SI of $name is on its own QN"
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || ![spare_loads $output]} {
      error "QN of $name drives no load"
    }
  }

  set edited [dict size [spare_edited $clusters]]
  format "%d clusters, %d cells (%d taken by the edit list), %d flops stitched, %d tied pins, largest distance %.1f um, fix reach %.1f um (gates) and %.1f um (flops), %s" \
    [dict size $clusters] $cells $edited [llength $flops] $tied $largest $gate_reach $flop_reach [spare_places]
}

# Each revision bit has a high and a low tie cell side by side, and exactly
# one of them is read.
set revision_span 5.0
check revision {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_revision*u_high $name]} {
      set kind high
    } elseif {[string match *u_revision*u_low $name]} {
      set kind low
    } else {
      continue
    }
    if {![regexp {(\d+)\D*$} $name -> bit]} {
      error "$name carries no bit index"
    }
    if {[dict exists $pairs $bit $kind]} {
      error "bit $bit has two $kind cells"
    }
    dict set pairs $bit $kind $inst
  }
  if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4 5 6 7}} {
    error "revision cells for bits [lsort -integer [dict keys $pairs]], 0 to 7 expected"
  }

  set value 0
  set widest 0.0
  foreach bit [lsort -integer [dict keys $pairs]] {
    set used {}
    foreach kind {high low} {
      if {![dict exists $pairs $bit $kind]} {
        error "bit $bit has no $kind cell"
      }
      set inst [dict get $pairs $bit $kind]
      set master [[$inst getMaster] getName]
      if {![string match [expr {$kind eq "high" ? "TIEHI*" : "TIELO*"}] $master]} {
        error "[$inst getName] is $master"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [spare_loads [$iterm getNet]]} {
          lappend used $kind
        }
      }
    }
    if {[llength $used] != 1} {
      error "bit $bit reads [expr {[llength $used] ? "both cells" : "neither cell"}]"
    }
    if {$used eq "high"} {
      set value [expr {$value | 1 << $bit}]
    }

    lassign [lmap kind {high low} {
      set box [[dict get $pairs $bit $kind] getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }] high low
    set apart [expr {(abs([lindex $high 0] - [lindex $low 0]) + abs([lindex $high 1] - [lindex $low 1])) / [$block getDbUnitsPerMicron]}]
    if {$apart > $revision_span} {
      error [format "the cells of bit %d are %.1f um apart, over %g um" $bit $apart $revision_span]
    }
    set widest [expr {max($widest, $apart)}]
  }
  format "8 bits read as 0x%02X, each pair within %.1f um" $value $widest
}

finish
