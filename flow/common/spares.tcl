# Spare-cell clusters, placed after the first global placement
#
# A cluster is a fixed mix of gates and two tie cells. Clusters stand on a
# uniform grid over the core and beside the units where late fixes are most
# likely; the units' clusters also hold the scan flops (spare_unit_mix), so
# that only those few flops load the free-running clock in idle. Each is placed on free row sites near its aim, marked FIRM
# so that the placers work around it, and marked do-not-touch so that repair
# neither sizes nor removes it. Gate outputs stay open; every gate input and
# flop D pin sits on one of the cluster's tie cells, so a metal edit can free
# it. Flops take the clock port, scan_en and their own QN on SI, which the
# stitching stage then puts into a chain. The flops are not marked
# do-not-touch, because the stitching, the clock tree and hold repair must
# still rewire their pins.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_placed {}
set spare_report {}

# row pieces as {x0 x1 y}, and sites already taken by fixed cells
proc spare_rows {} {
  global spare_block spare_taken
  set rows {}
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
  }
  set spare_taken {}
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  spare_pin_keepouts $rows
  return $rows
}

# Where spare_pin_clearance is set, no spare stands within that distance of
# the signal pins of a hard block, where the top's buses leave a hopper and
# its repair needs the channel rows for their buffers. Pins of one block edge
# form spans wherever they lie closer than 10 um; each span, widened by the
# clearance, is taken from the rows it covers.
proc spare_pin_keepouts {rows} {
  global spare_block spare_taken spare_pin_clearance
  if {![info exists spare_pin_clearance]} return
  set clearance [expr {round($spare_pin_clearance * 1000)}]
  set boxes {}
  foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north \
        [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      dict lappend edges $edge [expr {$edge in {south north} ? $x : $y}]
    }
    dict for {edge positions} $edges {
      set positions [lsort -integer $positions]
      set start [lindex $positions 0]
      set last $start
      foreach position [concat [lrange $positions 1 end] [list inf]] {
        if {$position ne "inf" && $position - $last < 10000} {
          set last $position
          continue
        }
        set low [expr {$start - $clearance}]
        set high [expr {$last + $clearance}]
        switch $edge {
          south { lappend boxes [list $low [expr {[$outline yMin] - $clearance}] $high [$outline yMin]] }
          north { lappend boxes [list $low [$outline yMax] $high [expr {[$outline yMax] + $clearance}]] }
          west { lappend boxes [list [expr {[$outline xMin] - $clearance}] $low [$outline xMin] $high] }
          east { lappend boxes [list [$outline xMax] $low [expr {[$outline xMax] + $clearance}] $high] }
        }
        set start $position
        set last $position
      }
    }
  }
  foreach row $rows {
    lassign $row x0 x1 y
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$y + 270 > $by0 && $y < $by1 && $x0 < $bx1 && $bx0 < $x1} {
        dict lappend spare_taken $y [list $bx0 $bx1]
      }
    }
  }
  puts "spares: [llength $boxes] pin spans of hard blocks kept clear by [format %g $spare_pin_clearance] um"
}

proc spare_free {x0 x1 y} {
  global spare_taken
  if {![dict exists $spare_taken $y]} {
    return 1
  }
  foreach span [dict get $spare_taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# The nearest free place for a cell of the given width, by Manhattan distance
# from the aim, searched outward one site at a time on the nearest rows.
proc spare_site_near {rows x y width} {
  global spare_site
  set by_distance [lsort -integer -index 3 [lmap row $rows {
    linsert $row end [expr {abs([lindex $row 2] - $y)}]
  }]]
  set best {}
  foreach row $by_distance {
    lassign $row rx0 rx1 ry dy
    if {$best ne "" && $dy >= [lindex $best 0]} break
    if {$rx1 - $rx0 < $width} continue
    set aim [expr {$rx0 + (min(max($x, $rx0), $rx1 - $width) - $rx0) / $spare_site * $spare_site}]
    set steps [expr {($rx1 - $rx0) / $spare_site}]
    for {set step 0} {$step <= $steps} {incr step} {
      if {$best ne "" && $dy + $step * $spare_site >= [lindex $best 0]} break
      set found ""
      foreach candidate [list [expr {$aim + $step * $spare_site}] [expr {$aim - $step * $spare_site}]] {
        if {$candidate < $rx0 || $candidate + $width > $rx1} continue
        if {[spare_free $candidate [expr {$candidate + $width}] $ry]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $found $ry]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free row site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return [lrange $best 1 2]
}

# Places a cell on free sites nearest the aim, with the row's orientation,
# and fixes it there.
proc spare_place {inst rows x y} {
  global spare_block spare_taken spare_placed
  set width [[$inst getMaster] getWidth]
  lassign [spare_site_near $rows $x $y $width] px py
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $py && [$box xMin] <= $px && $px + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  dict lappend spare_taken $py [list $px [expr {$px + $width}]]
  lappend spare_placed $inst
}

proc spare_net {name} {
  global spare_block
  set net [$spare_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $spare_block $name]
  }
  return $net
}

# One cluster at an aim point (dbu), named spare_<tag>_<cell>, of the given
# mix (default spare_mix).
proc spare_cluster {tag rows x y clock {mix ""}} {
  global spare_db spare_block spare_mix spare_high_inputs spare_report
  if {$mix eq ""} {
    set mix $spare_mix
  }
  set flops 0
  set low_net [spare_net spare_${tag}_low]
  set high_net [spare_net spare_${tag}_high]
  set clock_net [[$spare_block findBTerm $clock] getNet]
  set scan_enable [[$spare_block findBTerm scan_en] getNet]

  set low [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_R] spare_${tag}_tie_low]
  [$low findITerm L] connect $low_net
  set high [odb::dbInst_create $spare_block [$spare_db findMaster TIEHIx1_ASAP7_75t_R] spare_${tag}_tie_high]
  [$high findITerm H] connect $high_net
  spare_place $low $rows $x $y
  spare_place $high $rows $x $y

  set index 0
  foreach {master_name count} $mix {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $spare_block $master spare_${tag}_[incr index]]
      if {[string match SDF* $master_name]} {
        incr flops
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $low_net
        set output [odb::dbNet_create $spare_block spare_${tag}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } else {
        set tie $low_net
        foreach pattern $spare_high_inputs {
          if {[string match $pattern $master_name]} {
            set tie $high_net
          }
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            $iterm connect $tie
          }
        }
      }
      spare_place $inst $rows $x $y
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend spare_report [format "cluster %s at %.2f %.2f clock %s cells %d" $tag \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$flops ? $clock : "-"}] [expr {$index + 2}]]
}

# Aim points: the grid over the core, then the centre of each named unit's
# globally placed cells. A grid point over a macro moves to the nearest row.
# Unit clusters take spare_unit_mix where it is set.
proc spare_clusters {grid units clock} {
  global spare_block spare_site spare_report spare_mix spare_unit_mix
  set unit_mix $spare_mix
  if {[info exists spare_unit_mix]} {
    set unit_mix $spare_unit_mix
  }
  set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
  set rows [spare_rows]
  set core [$spare_block getCoreArea]
  lassign $grid columns lines
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
      spare_cluster [format g%02d [incr number]] $rows [expr {round($x)}] [expr {round($y)}] $clock
    }
  }
  foreach {unit pattern unit_clock} $units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$spare_block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      error "spare unit $unit: no cell matches $pattern"
    }
    spare_cluster $unit $rows [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $unit_clock $unit_mix
  }
  spare_fill_gaps $rows $clock
  return $rows
}

# Where rows lie only in channels and strips, as at the top, grid points move
# together and leave stretches of row far from any cluster. The row point
# farthest from every cluster then gets a cluster at the nearest point whose
# sites are free, until no point is beyond nine tenths of spare_distance or
# the nearest free point has a cluster already. Rows are sampled every 2 um
# along every fourth row.
proc spare_fill_gaps {rows clock} {
  global spare_report spare_distance
  set limit [expr {0.9 * $spare_distance * 1000}]
  set points {}
  set free_points {}
  foreach row [lsort -integer -index 2 $rows] {
    lassign $row x0 x1 y
    if {[incr row_count] % 4} continue
    for {set x $x0} {$x <= $x1} {incr x 2000} {
      lappend points $x [expr {$y + 135}]
      if {[spare_free $x [expr {$x + 1}] $y]} {
        lappend free_points $x [expr {$y + 135}]
      }
    }
  }
  set centres {}
  foreach line $spare_report {
    if {[regexp {^cluster \S+ at (\S+) (\S+) } $line -> x y]} {
      lappend centres [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    }
  }
  set number 0
  set aimed {}
  while 1 {
    set far -1
    foreach {x y} $points {
      set near inf
      foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $near} {
          set near $distance
        }
      }
      if {$near > $far} {
        set far $near
        lassign [list $x $y] far_x far_y
      }
    }
    if {$far <= $limit} break
    set best inf
    foreach {x y} $free_points {
      set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
      if {$distance < $best} {
        set best $distance
        lassign [list $x $y] aim_x aim_y
      }
    }
    if {[dict exists $aimed $aim_x,$aim_y]} break
    dict set aimed $aim_x,$aim_y 1
    spare_cluster [format f%02d [incr number]] $rows $aim_x $aim_y $clock
    lappend centres $aim_x $aim_y
  }
}

# The revision byte's tie-cell pairs stand side by side where the used cell
# was placed, fixed and marked like the spares.
proc spare_revision_pairs {rows pattern} {
  global spare_block spare_report
  set pairs {}
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    if {![regexp {^(.*)u_(high|low)$} $name -> bit kind]} continue
    dict set pairs $bit $kind $inst
  }
  if {[dict size $pairs] != 8} {
    error "revision byte: [dict size $pairs] tie-cell pairs found, 8 expected"
  }
  dict for {bit cells} $pairs {
    if {[dict size $cells] != 2} {
      error "revision bit $bit has no pair of tie cells"
    }
    set used ""
    foreach kind {high low} {
      set cell [dict get $cells $kind]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set used $cell
        }
      }
    }
    if {$used eq ""} {
      error "revision bit $bit: neither tie cell drives a load"
    }
    lassign [$used getLocation] x y
    foreach kind {high low} {
      spare_place [dict get $cells $kind] $rows $x $y
    }
    lappend spare_report "revision $bit reads [$used getName]"
  }
}

proc spare_write_report {file} {
  global spare_report spare_placed
  set out [open $file w]
  foreach line $spare_report {
    puts $out $line
  }
  foreach inst $spare_placed {
    lassign [$inst getLocation] x y
    puts $out [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
  }
  close $out
  puts "spares: [llength $spare_placed] cells placed and fixed, see $file"
}
