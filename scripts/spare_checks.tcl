# Spare-cell clusters of a placed block against the spare settings of its config

# the driver of a net, through buffers and inverters, up to a port or a cell
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list cell $driver]
    }
  }
  error "net [$net getName] is deeper than 64 buffers"
}

# cell pins and output ports that a net drives
proc spare_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc spare_is_flop {master} {
  regexp {^(SDF|DFF|DHL|DLL)} $master
}

# Planned cells by cluster tag, each name with its master. Tags and cell
# numbers follow the insertion: grid points from the lower left, then the
# units, and the mix in its listed order. Unit clusters take spare_unit_mix
# where it is set, all others spare_mix.
proc spare_plan {} {
  global spare_grid spare_units spare_mix spare_unit_mix
  lassign $spare_grid columns lines
  set tags {}
  for {set number 1} {$number <= $columns * $lines} {incr number} {
    lappend tags [format g%02d $number]
  }
  set unit_tags {}
  foreach {name pattern clock} $spare_units {
    lappend tags $name
    dict set unit_tags $name 1
  }
  # Gap clusters are numbered from f01 on, as many as the insertion needed;
  # the distance check judges whether they are enough.
  set gaps 0
  while {[[ord::get_db_block] findInst [format spare_f%02d_tie_low [expr {$gaps + 1}]]] ne "NULL"} {
    incr gaps
  }
  for {set number 1} {$number <= $gaps} {incr number} {
    lappend tags [format f%02d $number]
  }

  set plan {}
  foreach tag $tags {
    set cells [dict create spare_${tag}_tie_low TIELOx1_ASAP7_75t_R spare_${tag}_tie_high TIEHIx1_ASAP7_75t_R]
    set index 0
    set mix $spare_mix
    if {[dict exists $unit_tags $tag] && [info exists spare_unit_mix]} {
      set mix $spare_unit_mix
    }
    foreach {master count} $mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        dict set cells spare_${tag}_[incr index] $master
      }
    }
    dict set plan $tag $cells
  }
  return $plan
}

# Spare instances by tag and name. Every planned cluster must hold exactly
# its planned cells, and no other instance may be named spare_*.
proc spare_count {} {
  set plan [spare_plan]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(tie_low|tie_high|\d+)$} $name -> tag]
        || ![dict exists $plan $tag $name]} {
      error "$name is no cell of the spare plan"
    }
    dict set found $tag $name $inst
  }
  if {[dict size $found] != [dict size $plan]} {
    error "[dict size $found] spare clusters, the plan has [dict size $plan]"
  }
  dict for {tag cells} $plan {
    dict for {name master} $cells {
      if {![dict exists $found $tag $name]} {
        error "$name is missing"
      }
      set actual [[[dict get $found $tag $name] getMaster] getName]
      if {$actual ne $master} {
        error "$name is $actual, the plan has $master"
      }
    }
  }
  return $found
}

# Largest Manhattan distance from a row point of the core to the nearest
# cluster centre, and the fix reaches: the distances within which the nearest
# clusters together hold the gates, and the flops, of one fix of spare_fix, at
# the worst row point; with the worst point of the first, all in um.
# Rows are sampled at 1 um steps and at their east end, at mid-height.
proc spare_reach {clusters} {
  global spare_fix
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  lassign $spare_fix fix_gates fix_flops
  set centres {}
  set total_gates 0
  set total_flops 0
  dict for {tag cells} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set gates 0
    set flops 0
    dict for {name inst} $cells {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      set master [[$inst getMaster] getName]
      if {[spare_is_flop $master]} {
        incr flops
      } elseif {![string match TIE* $master]} {
        incr gates
      }
    }
    lappend centres [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}] $gates $flops]
    incr total_gates $gates
    incr total_flops $flops
  }
  if {$total_gates < $fix_gates || $total_flops < $fix_flops} {
    error "the clusters hold $total_gates gates and $total_flops flops, one fix needs $fix_gates and $fix_flops"
  }
  set rows [$block getRows]
  if {![llength $rows]} {
    error "the layout has no rows"
  }

  set largest -1.0
  set gate_reach -1.0
  set flop_reach -1.0
  set worst {}
  foreach row $rows {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set offsets {}
    foreach centre $centres {
      lassign $centre centre_x centre_y gates flops
      lappend offsets [list [expr {abs($centre_y - $y)}] $centre_x $gates $flops]
    }
    set points {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend points $x
    }
    lappend points [$box xMax]
    foreach x $points {
      set near [lsort -real -index 0 [lmap offset $offsets {
        lassign $offset dy centre_x gates flops
        list [expr {$dy + abs($x - $centre_x)}] $gates $flops
      }]]
      if {[lindex $near 0 0] > $largest} {
        set largest [lindex $near 0 0]
        set worst [list $x $y]
      }
      set gates 0
      set flops 0
      set gates_at -1.0
      set flops_at -1.0
      foreach cluster $near {
        lassign $cluster distance cluster_gates cluster_flops
        incr gates $cluster_gates
        incr flops $cluster_flops
        if {$gates_at < 0 && $gates >= $fix_gates} {
          set gates_at $distance
        }
        if {$flops_at < 0 && $flops >= $fix_flops} {
          set flops_at $distance
        }
        if {$gates_at >= 0 && $flops_at >= 0} break
      }
      set gate_reach [expr {max($gate_reach, $gates_at)}]
      set flop_reach [expr {max($flop_reach, $flops_at)}]
    }
  }
  lassign $worst x y
  lmap value [list $largest $gate_reach $flop_reach $x $y] {expr {$value / $step}}
}

# Gate inputs and flop D pins must sit on a tie net of their own cluster
# (high or low as spare_high_inputs sets), gate outputs must drive nothing,
# and a tie net must stay inside its cluster. Returns the tied pins.
# Spares that a metal edit took, from the edit's list (SPARE_EDITS): the
# lines "register NAME: spare CELL ..." and "gate NAME MASTER: spare CELL ...".
# They are exempt from the tie and open-output rules; every name must be a
# spare of the plan.
proc spare_edited {clusters} {
  if {![info exists ::env(SPARE_EDITS)] || $::env(SPARE_EDITS) eq ""} {
    return {}
  }
  set file [open $::env(SPARE_EDITS)]
  set lines [split [read $file] \n]
  close $file
  set edited {}
  foreach line $lines {
    if {[regexp {^(register|gate) .*: spare (\S+) } $line -> kind name]} {
      set found 0
      dict for {tag cells} $clusters {
        if {[dict exists $cells $name]} {
          set found 1
        }
      }
      if {!$found} {
        error "the edit list takes $name, which is no spare of the plan"
      }
      dict set edited $name $kind
    }
  }
  if {![dict size $edited]} {
    error "$::env(SPARE_EDITS) names no spare"
  }
  return $edited
}

proc spare_ties {clusters} {
  global spare_high_inputs
  set tied 0
  set edited [spare_edited $clusters]
  dict for {tag cells} $clusters {
    set ties [dict create spare_${tag}_tie_low low spare_${tag}_tie_high high]
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {[dict exists $edited $name]} continue

      # tie nets
      if {[dict exists $ties $name]} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          if {[llength [$net getBTerms]]} {
            error "tie net [$net getName] of $name reaches a port"
          }
          foreach other [$net getITerms] {
            set cell [[$other getInst] getName]
            if {![dict exists $cells $cell]} {
              error "tie net [$net getName] of $name reaches $cell outside cluster $tag"
            }
          }
        }
        continue
      }

      set flop [spare_is_flop $master]
      set value low
      if {!$flop} {
        foreach pattern $spare_high_inputs {
          if {[string match $pattern $master]} {
            set value high
          }
        }
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$flop && $pin ne "D"} continue

        # open gate outputs
        if {!$flop && [$iterm isOutputSignal]} {
          if {$net ne "NULL" && [spare_loads $net]} {
            error "$name/$pin drives [$net getName], which has a load"
          }
          continue
        }

        if {![$iterm isInputSignal]} continue
        if {$net eq "NULL"} {
          error "$name/$pin is open"
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
        foreach term [$net getBTerms] {
          if {[$term getIoType] ne "OUTPUT"} {
            lappend drivers [$term getName]
          }
        }
        if {[llength $drivers] != 1 || ![dict exists $ties [lindex $drivers 0]]} {
          error "$name/$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], no tie cell of cluster $tag"
        }
        if {[dict get $ties [lindex $drivers 0]] ne $value} {
          error "$name/$pin is tied [dict get $ties [lindex $drivers 0]], the plan ties it $value"
        }
        incr tied
      }
    }
  }
  return $tied
}

# Spare flops must be scan flops with SE from scan_en and CLK from a clock
# port, for a unit's cluster the unit's own clock. Returns the flops.
proc spare_flops {clusters} {
  global spare_units
  set clocks {}
  foreach {name pattern clock} $spare_units {
    dict set clocks $name $clock
  }
  set flops {}
  dict for {tag cells} $clusters {
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {![spare_is_flop $master]} continue
      if {![string match SDF* $master]} {
        error "spare flop $name ($master) is not a scan flop"
      }
      lassign [source_of [[$inst findITerm SE] getNet]] kind source
      if {$kind ne "port" || $source ne "scan_en"} {
        error "SE of $name does not come from scan_en"
      }
      lassign [source_of [[$inst findITerm CLK] getNet]] kind source
      if {$kind ne "port"} {
        error "CLK of $name comes from no clock port"
      }
      if {[dict exists $clocks $tag] && $source ne [dict get $clocks $tag]} {
        error "CLK of $name comes from $source, the plan clocks cluster $tag on [dict get $clocks $tag]"
      }
      lappend flops $inst
    }
  }
  return $flops
}

# Cells of the insertion report named by SPARE_REPORT, compared with the
# layout by master, origin and orientation.
proc spare_places {} {
  if {![info exists ::env(SPARE_REPORT)] || $::env(SPARE_REPORT) eq ""} {
    return "places not compared (no SPARE_REPORT)"
  }
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  set file [open $::env(SPARE_REPORT)]
  set lines [split [read $file] \n]
  close $file

  set compared 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""
        || [regexp {^cluster \S+ at -?[\d.]+ -?[\d.]+ clock \S+ (on \S+ )?cells \d+$} $line]
        || [regexp {^revision \S+ reads \S+$} $line]} {
      continue
    }
    if {![regexp {^cell (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)$} $line -> name master x y orient]} {
      error "line $number of $::env(SPARE_REPORT) is not understood: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name of the insertion report is gone"
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      error "$name is $actual, inserted as $master"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {$actual_x != round($x * $step) || $actual_y != round($y * $step)} {
      error [format "%s is at %.3f %.3f, inserted at %s %s" $name \
        [expr {$actual_x / double($step)}] [expr {$actual_y / double($step)}] $x $y]
    }
    if {[$inst getOrient] ne $orient} {
      error "$name is [$inst getOrient], inserted $orient"
    }
    incr compared
  }
  if {!$compared} {
    error "$::env(SPARE_REPORT) lists no cell"
  }
  return "$compared cells where the insertion placed them"
}
