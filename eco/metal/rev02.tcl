# Revision 0x02 of the top: the sync-slip flag in spare cells, and the revision
# byte moved from 0x01 to 0x02 by tie-cell swaps.
#
# PATCH_LIST holds the mapped patch (scripts/eco_patch_list.py). An added
# register takes the free spare flop on the changed register's clock that lies
# nearest to the patch's inputs. Each patch gate takes the free spare of its
# master that lies nearest to the pins it joins, and a net that reaches far
# gets a spare buffer as repeater; so does a net of the routed top that a
# patch gate reads far from its driver. Every connection is printed, and
# reports/metal_edits.txt lists the spares taken and the connections.
source $::env(PATCH_LIST)
set block [ord::get_db_block]
set edits [open $build/reports/metal_edits.txt w]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "rev02: no cell $name in the layout"
  }
  return $inst
}

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# where a net of the layout is driven
proc driver_point {net_name} {
  set net [[ord::get_db_block] findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    error "rev02: no net $net_name in the layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [cell_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "rev02: net $net_name has no driver"
}

# the clock port behind a register, through the tree's buffers and gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  error "rev02: the clock of [$inst getName] leads to no port"
}

# free spares, by master
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_* $name]} continue
  dict lappend free [[$inst getMaster] getName] $inst
}

proc take_spare {master anchors} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "rev02: no free spare $master left"
  }
  set best ""
  set best_cost 0
  foreach inst [dict get $free $master] {
    set point [cell_point $inst]
    set cost 0
    foreach anchor $anchors {
      incr cost [distance $point $anchor]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# anchors: the drivers of every patch input
set input_points {}
foreach gate $patch_gates {
  foreach {pin net} [lindex $gate 2] {
    if {[string match old:* $net]} {
      lappend input_points [driver_point [string range $net 4 end]]
    }
  }
}

# spare flops for the added registers, on the changed register's clock
set taken {}
set register_cell {}
foreach register $patch_changed {
  dict set register_cell $register [find_cell $register]
}
set clock [clock_of [dict get $register_cell [lindex $patch_changed 0]]]
foreach register $patch_added {
  set candidates [lmap inst [dict get $free SDFHx1_ASAP7_75t_R] {
    expr {[clock_of $inst] eq $clock ? $inst : [continue]}
  }]
  if {![llength $candidates]} {
    error "rev02: no free spare flop on clock $clock"
  }
  dict set free SDFHx1_ASAP7_75t_R $candidates
  set flop [take_spare SDFHx1_ASAP7_75t_R $input_points]
  dict set register_cell $register $flop
  puts $edits "register $register: spare [$flop getName] at [cell_point $flop], clock $clock"
}

# gates, each beside the pins it joins
set gate_cell {}
set new_driver {}
set new_loads {}
foreach gate $patch_gates {
  lassign $gate name master pins
  foreach {pin net} $pins {
    if {$pin eq "Y"} {
      dict set new_driver $net $name
    } else {
      dict lappend new_loads $net $name
    }
  }
}
# the pins a gate joins: the drivers of its inputs and the loads of its
# output, where they are known
proc gate_anchors {gate} {
  global gate_cell new_driver new_loads register_cell
  lassign $gate name master pins
  set anchors {}
  foreach {pin net} $pins {
    switch -glob -- $net {
      old:* {
        lappend anchors [driver_point [string range $net 4 end]]
      }
      state:* - d:* {
        set register [string range $net [expr {[string first : $net] + 1}] end]
        lappend anchors [cell_point [dict get $register_cell $register]]
      }
      new:* {
        if {$pin eq "Y"} {
          set others [expr {[dict exists $new_loads $net] ? [dict get $new_loads $net] : {}}]
        } else {
          set others [list [dict get $new_driver $net]]
        }
        foreach other $others {
          if {[dict exists $gate_cell $other]} {
            lappend anchors [cell_point [dict get $gate_cell $other]]
          }
        }
      }
    }
  }
  return $anchors
}

# A first pass in the patch's order, then rounds in which each gate is taken
# again with both sides of it known, which pulls chains of gates together.
foreach gate $patch_gates {
  lassign $gate name master
  dict set gate_cell $name [take_spare $master [gate_anchors $gate]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach gate $patch_gates {
    lassign $gate name master
    dict lappend free $master [dict get $gate_cell $name]
    dict set gate_cell $name [take_spare $master [gate_anchors $gate]]
  }
}
foreach gate $patch_gates {
  lassign $gate name master
  set spare [dict get $gate_cell $name]
  set reach [tcl::mathfunc::max 0 {*}[lmap anchor [gate_anchors $gate] {distance [cell_point $spare] $anchor}]]
  puts $edits "gate $name $master: spare [$spare getName] at [cell_point $spare], farthest pin [format %.1f [expr {$reach / 1000.0}]] um"
}

# Repeaters: a patch net whose loads lie more than repeat_reach from its
# driving spare gets a spare buffer beside the driver, so that the weak spare
# gate drives a short wire and the buffer the long one.
set repeat_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set repeated {}
foreach gate $patch_gates {
  lassign $gate name master pins
  set driver [cell_point [dict get $gate_cell $name]]
  set net [dict get $pins Y]
  if {[string match d:* $net]} {
    set points [list [cell_point [dict get $register_cell [string range $net 2 end]]]]
  } else {
    set points [lmap load [expr {[dict exists $new_loads $net] ? [dict get $new_loads $net] : {}}] {
      cell_point [dict get $gate_cell $load]
    }]
  }
  set reach [tcl::mathfunc::max 0 {*}[lmap point $points {distance $driver $point}]]
  if {$reach > $repeat_reach} {
    set buffer [take_spare BUFx2_ASAP7_75t_R [list $driver]]
    dict set repeated $net $buffer
    puts $edits "gate repeat_$name BUFx2_ASAP7_75t_R: spare [$buffer getName] at [cell_point $buffer], for a load [format %.1f [expr {$reach / 1000.0}]] um from [[dict get $gate_cell $name] getName]"
  }
}

# Taps: a net of the routed top that a patch gate reads, with such a gate
# more than repeat_reach from the net's driver, gets a spare buffer beside
# that driver, whose output carries the net to the patch gates. The weak
# driver of an old net then drives one more short wire, not a long one.
set tapped {}
set tap_loads {}
foreach gate $patch_gates {
  lassign $gate name master pins
  foreach {pin net} $pins {
    if {$pin ne "Y" && [string match old:* $net]} {
      dict lappend tap_loads [string range $net 4 end] [cell_point [dict get $gate_cell $name]]
    }
  }
}
dict for {net points} $tap_loads {
  set driver [driver_point $net]
  set reach [tcl::mathfunc::max 0 {*}[lmap point $points {distance $driver $point}]]
  if {$reach > $repeat_reach} {
    set buffer [take_spare BUFx2_ASAP7_75t_R [list $driver]]
    set tap "rev02_tap_[regsub -all {[^A-Za-z0-9]} $net _]"
    dict set tapped $net [list $buffer $tap]
    puts $edits "gate tap_$net BUFx2_ASAP7_75t_R: spare [$buffer getName] at [cell_point $buffer], for a load [format %.1f [expr {$reach / 1000.0}]] um from the driver of $net"
  }
}

# connections
proc patch_net {net} {
  global register_cell tapped
  switch -glob -- $net {
    old:* {
      set name [string range $net 4 end]
      if {[dict exists $tapped $name]} {
        return [lindex [dict get $tapped $name] 1]
      }
      return $name
    }
    new:* { return "rev02[string range $net 4 end]" }
    state:* {
      set flop [dict get $register_cell [string range $net 6 end]]
      return [[[$flop findITerm QN] getNet] getName]
    }
    d:* { return "rev02_d_[regsub -all {[^A-Za-z0-9]} [string range $net 2 end] _]" }
  }
}

foreach gate $patch_gates {
  lassign $gate name master pins
  set spare [dict get $gate_cell $name]
  foreach {pin net} $pins {
    set target [patch_net $net]
    if {$pin eq "Y" && [dict exists $repeated $net]} {
      set target ${target}_drive
    }
    metal_connect [$spare getName]/$pin $target
    puts $edits "  [$spare getName]/$pin -> $target"
  }
}
dict for {net buffer} $repeated {
  metal_connect [$buffer getName]/A [patch_net $net]_drive
  metal_connect [$buffer getName]/Y [patch_net $net]
  puts $edits "  [$buffer getName]/A -> [patch_net $net]_drive"
  puts $edits "  [$buffer getName]/Y -> [patch_net $net]"
}
dict for {net entry} $tapped {
  lassign $entry buffer tap
  metal_connect [$buffer getName]/A $net
  metal_connect [$buffer getName]/Y $tap
  puts $edits "  [$buffer getName]/A -> $net"
  puts $edits "  [$buffer getName]/Y -> $tap"
}
foreach register [concat $patch_added $patch_changed] {
  set cell [dict get $register_cell $register]
  metal_connect [$cell getName]/D [patch_net d:$register]
  puts $edits "  [$cell getName]/D -> [patch_net d:$register]"
}

# revision bits: the two tie cells of a bit swap nets
foreach bit $patch_swaps {
  set high [find_cell "u_top_regs.u_revision.gen_bit\[$bit\].u_high"]
  set low [find_cell "u_top_regs.u_revision.gen_bit\[$bit\].u_low"]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  if {$high_net eq "NULL" || $low_net eq "NULL"} {
    error "rev02: a tie cell of revision bit $bit has no net"
  }
  set high_name [$high_net getName]
  set low_name [$low_net getName]
  metal_connect [$high getName]/H $low_name
  metal_connect [$low getName]/L $high_name
  puts $edits "revision bit $bit: [$high getName]/H -> $low_name, [$low getName]/L -> $high_name"
}
close $edits
