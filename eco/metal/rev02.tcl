# Revision 0x02 of the top: the sync-slip flag in spare cells, and the revision
# byte moved from 0x01 to 0x02 by tie-cell swaps.
#
# PATCH_LIST holds the mapped patch (scripts/eco_patch_list.py). Each patch
# gate takes the free spare of its master that lies nearest to the pins it
# joins: the drivers of its inputs, the register it feeds, and the spares
# already taken for its neighbours. An added register takes a free spare flop
# on the same clock as the register the patch changes, nearest to the patch's
# inputs. Every connection is printed, and reports/metal_edits.txt lists the
# spares taken.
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
foreach gate $patch_gates {
  lassign $gate name master pins
  set anchors {}
  foreach {pin net} $pins {
    switch -glob -- $net {
      old:* { lappend anchors [driver_point [string range $net 4 end]] }
      state:* - d:* { lappend anchors [cell_point [dict get $register_cell [string range $net [expr {[string first : $net] + 1}] end]]] }
      new:* {
        if {$pin ne "Y" && [dict exists $gate_cell [dict get $new_driver $net]]} {
          lappend anchors [cell_point [dict get $gate_cell [dict get $new_driver $net]]]
        }
      }
    }
  }
  set spare [take_spare $master $anchors]
  dict set gate_cell $name $spare
  set reach [expr {[llength $anchors] ? max(0, [tcl::mathfunc::max {*}[lmap anchor $anchors {distance [cell_point $spare] $anchor}]]) : 0}]
  puts $edits "gate $name $master: spare [$spare getName] at [cell_point $spare], farthest pin [format %.1f [expr {$reach / 1000.0}]] um"
}

# connections
proc patch_net {net} {
  global register_cell
  switch -glob -- $net {
    old:* { return [string range $net 4 end] }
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
    metal_connect [$spare getName]/$pin [patch_net $net]
    puts $edits "  [$spare getName]/$pin -> [patch_net $net]"
  }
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
