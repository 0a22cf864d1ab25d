# Floorplan and scan targets of the hopper, checked on a placed DEF
# usage: CHECK_DEF=file.def openroad -no_init -exit scripts/check_floorplan.tcl
source flow/hopper/config.tcl
source scripts/spare_checks.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc um {value} {
  global unit
  expr {$value / $unit}
}
proc rect {r} {
  list [$r xMin] [$r yMin] [$r xMax] [$r yMax]
}
proc box {object} {
  rect [$object getBBox]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Each check runs in a catch, so one that can't run counts as failed.
# CHECK_ONLY, where set, names the checks to run; the rest are listed as not
# run. The final layout is held to the spare plan this way, since its
# utilization counts the clock tree and repair cells.
proc check {name body} {
  global failures
  if {[info exists ::env(CHECK_ONLY)] && $name ni $::env(CHECK_ONLY)} {
    puts "NOT RUN $name: not selected"
    return
  }
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr failures
  } else {
    puts "PASS $name: $result"
  }
}

set core [rect [$block getCoreArea]]
set die [rect [$block getDieArea]]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set halo [expr {round($macro_halo * $unit)}]
set keepouts [lmap inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]

# area of the union of boxes, clipped to the core
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    set b [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    lassign $b x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped $b
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach b $clipped {
        if {[overlap $cell $b]} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# The outline is frozen, so the floor only catches a netlist that has lost most of its logic.
set utilization_min 40.0

# A revision may hold itself to a lower bar than the specification's 56%.
set utilization_max 56.0
if {[info exists ::env(UTILIZATION_MAX)]} {
  set utilization_max $::env(UTILIZATION_MAX)
}

check utilization {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $core cx0 cy0 cx1 cy1
  set free [expr {double($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $keepouts $core]}]
  set percent [expr {100.0 * $cell_area / $free}]
  set text [format "%.1f%% (%.0f um2 of cells over %.0f um2 outside macros and halos)" $percent [um [um $cell_area]] [um [um $free]]]
  if {$percent > $::utilization_max || $percent < $::utilization_min} {
    error "$text, outside [format %g $::utilization_min]..[format %g $::utilization_max]%"
  }
  set text
}

check keepouts {
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if {[overlap [box $row] $keepout]} {
        error "row [$row getName] enters a macro halo"
      }
    }
  }
  # Cells are held to the halos once they stand in rows; a global placement
  # still lets them overlap anything.
  set row_ys {}
  foreach row [$block getRows] {
    dict set row_ys [lindex [box $row] 1] 1
  }
  set legal 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [lindex [box $inst] 1]]} {
      set legal 0
      break
    }
  }
  if {$legal} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach keepout $keepouts {
        if {[overlap [box $inst] $keepout]} {
          error "[$inst getName] stands in a macro halo"
        }
      }
    }
  }
  format "%d macros with %.2f um halos, no row inside, %s" [llength $macros] $macro_halo \
    [expr {$legal ? "no cell inside" : "cells not judged before detailed placement"}]
}

# north, south, west and east edges of the die, by port name
set sides {
  top {bc_* ss_* rb_* tok_*}
  bottom {copy_* bf_*}
  left {clk rst_n scan_en scan_in*}
  right {scan_out*}
}
check pin_sides {
  lassign $die dx0 dy0 dx1 dy1
  set count 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      error "$name has no side in the plan"
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
      error "$name has no pin"
    }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        set at [dict create top [expr {$y1 == $dy1}] bottom [expr {$y0 == $dy0}] left [expr {$x0 == $dx0}] right [expr {$x1 == $dx1}]]
        if {![dict get $at $side]} {
          error "$name is not on the $side edge"
        }
        if {$name eq "clk" && abs(($y0 + $y1) / 2.0 - ($dy0 + $dy1) / 2.0) > 0.05 * ($dy1 - $dy0)} {
          error "clk is not at mid-height of the west edge"
        }
      }
    }
    incr count
  }
  format "%d ports on their planned edges, clk at mid-height" $count
}

# A macro's signal pins face the logic: their edge is away from the core boundary.
check macro_orientation {
  set placed {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      error "[$inst getName] is $orient, whose M4 supply pins would run beside the M5 straps"
    }
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      lassign [box $iterm] x0 - x1
      lassign [box $inst] ix0 - ix1
      dict set edges [expr {abs($x0 - $ix0) < abs($x1 - $ix1) ? "west" : "east"}] 1
    }
    if {[dict size $edges] != 1} {
      error "[$inst getName] has signal pins on [dict keys $edges]"
    }
    set edge [dict keys $edges]
    lassign [box $inst] ix0 - ix1
    lassign $core cx0 - cx1
    if {($edge eq "west" && $ix0 - $cx0 < $halo) || ($edge eq "east" && $cx1 - $ix1 < $halo)} {
      error "[$inst getName] faces its pins to the core edge"
    }
    foreach {role rule} $macro_roles {
      lassign $rule master pattern
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        if {[dict get $macro_orientation $role] ne $orient} {
          error "[$inst getName] is $orient, the flow places it [dict get $macro_orientation $role]"
        }
        dict incr placed $role
      }
    }
  }
  if {[dict size $placed] != [llength $macros] || [llength $macros] != [dict size $macro_orientation]} {
    error "[llength $macros] macros for [dict size $macro_orientation] roles"
  }
  format "%d macros, pins toward the logic, orientations as set" [llength $macros]
}

# Flops of one chain, walked back from its scan output to its scan input
proc chain_flops {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing"
  }
  set net [$port getNet]
  set flops {}
  set seen {}
  while 1 {
    lassign [source_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} {
        error "chain $chain starts at $driver"
      }
      return $flops
    }
    if {$kind eq "none"} {
      error "chain $chain is cut before [expr {[llength $flops] ? [[lindex $flops end] getName] : "its output"}]"
    }
    if {![string match SDF* [[$driver getMaster] getName]]} {
      error "chain $chain passes through [$driver getName], which is no scan flop"
    }
    if {[dict exists $seen $driver]} {
      error "chain $chain loops at [$driver getName]"
    }
    dict set seen $driver 1
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  }
}

check scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set flops [$inst getName] 0
      lassign [source_of [[$inst findITerm SE] getNet]] kind name
      if {$kind ne "port" || $name ne "scan_en"} {
        error "SE of [$inst getName] does not come from scan_en"
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] ($master) is not a scan flop"
    }
  }
  set expected [tcl::mathop::+ {*}[dict values $scan_chains]]
  set lengths {}
  for {set chain 0} {$chain < $expected} {incr chain} {
    set members [chain_flops $chain]
    if {![llength $members]} {
      error "chain $chain holds no flop"
    }
    set clocks {}
    foreach flop $members {
      set name [$flop getName]
      if {[dict get $flops $name]} {
        error "$name is on two chains"
      }
      dict set flops $name 1
      lassign [source_of [[$flop findITerm CLK] getNet]] - clock
      dict set clocks $clock 1
    }
    if {[dict size $clocks] != 1} {
      error "chain $chain mixes clocks [dict keys $clocks]"
    }
    set last [[lindex $members 0] getName]
    if {[string match $scan_sync_stage $last]} {
      error "chain $chain ends on a synchronizer's first stage, $last"
    }
    lappend lengths [llength $members]
  }
  dict for {name on} $flops {
    if {!$on} {
      error "$name is on no chain"
    }
  }
  format "%d chains of %s flops, one clock each, every flop on one" $expected [join $lengths /]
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

  set chained {}
  for {set chain 0} {$chain < [tcl::mathop::+ {*}[dict values $scan_chains]]} {incr chain} {
    foreach flop [chain_flops $chain] {
      dict set chained [$flop getName] 1
    }
  }
  set flops [spare_flops $clusters]
  foreach flop $flops {
    if {![dict exists $chained [$flop getName]]} {
      error "spare flop [$flop getName] is on no scan chain"
    }
  }

  format "%d clusters, %d cells, %d flops on chains, %d tied pins, largest distance %.1f um, fix reach %.1f um (gates) and %.1f um (flops), %s" \
    [dict size $clusters] $cells [llength $flops] $tied $largest $gate_reach $flop_reach [spare_places]
}

# Every signal pin keeps the shape frozen with release 1.1.
check frozen_pins {
  source flow/hopper/pins_frozen.tcl
  set shapes {}
  foreach {name layer rect} $frozen_pins {
    dict lappend shapes $name [list $layer {*}[lmap value $rect { expr {round($value * $unit)} }]]
  }
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $shapes $name]} {
      error "$name has no frozen shape"
    }
    set found {}
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {[lsort $found] ne [lsort [dict get $shapes $name]]} {
      error "$name is at $found, frozen at [dict get $shapes $name]"
    }
    dict unset shapes $name
    incr count
  }
  if {[dict size $shapes]} {
    error "frozen pins without a port: [dict keys $shapes]"
  }
  format "%d signal pins as frozen" $count
}

check routing_layers {
  if {$max_routing_layer ne "M6"} {
    error "the flow routes up to $max_routing_layer"
  }
  set allowed {M1 M2 M3 M4 M5 M6}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $allowed} {
          error "pin [$term getName] on $layer"
        }
        if {[$term getSigType] in {POWER GROUND} && $layer ne "M6"} {
          error "supply pin [$term getName] on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni $allowed} {
          error "supply wire of [$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  foreach supply {VDD VSS} {
    set term [$block findBTerm $supply]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
      error "$supply has no M6 pins"
    }
  }
  string cat "M1 to M6, supply pins on M6"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
