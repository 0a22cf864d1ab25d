# Clock tree, then setup and hold repair on the propagated clock
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
open_stage 9_place {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# port buffers
# Every port that switches must meet a buffer alone, and placement left the
# ports on logic. They get their buffers here, ahead of the tree and repair.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the flops that talk to them. We take their clock
# pins off, build the register tree, and give each SRAM a buffer of its own
# at leaf level of the same clock source afterwards. A clock pin is 25 fF, so
# hanging the pins straight on a leaf net would slow that leaf by 100 ps.
set macro_sources {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    dict set macro_sources [$inst getName] [[$iterm getNet] getName]
    dict lappend macro_pins [$inst getName] $iterm
    $iterm disconnect
  }
}

# register tree
# The flow's fanout limit is set ahead of the tree, so that the tree builder
# keeps every tree buffer within it; after the tree no repair touches a
# clock net.
set_max_fanout $max_fanout [current_design]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30

# Leaf buffers of the tree under one source net: buffers reached through
# buffers alone whose output drives register clock pins.
proc leaf_buffers {source} {
  set leaves {}
  set front [list $source]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUFx* [$master getName]]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# mean register clock arrival at SS, the aim for the SRAM clock pins
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_pins [get_property [get_property $pin instance] full_name]]} {
    lappend register_pins $pin
  }
}
set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "register clock arrival at SS: mean %.1f ps over %d pins" $aim [llength $arrivals]]

# Each SRAM gets a buffer beside its clock pin. Of the input nets of the leaf
# buffers nearest to the pin, and the nets one level above them, we take the
# one whose arrival at the pin comes closest to the registers' mean.
set halo [expr {round(($macro_halo + 0.5) * $unit)}]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {name source} $macro_sources {
  set pins [dict get $macro_pins $name]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [[$block findInst $name] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - 2 * $halo)}]
  $buffer setPlacementStatus PLACED

  set leaves {}
  foreach leaf [leaf_buffers [$block findNet $source]] {
    lassign [$leaf getLocation] x y
    lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  if {![llength $leaves]} {
    error "no leaf buffer of $source for $name"
  }
  set candidates {}
  foreach leaf [lrange [lsort -integer -index 0 $leaves] 0 7] {
    set parent [[[lindex $leaf 1] findITerm A] getNet]
    lappend candidates $parent
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      lappend candidates [[[$driver getInst] findITerm A] getNet]
    }
  }
  set best ""
  foreach candidate [lsort -unique $candidates] {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/[[[lindex $pins 0] getMTerm] getName]] arrival_max_rise]
    if {$best eq "" || abs($arrival - $aim) < abs($best_arrival - $aim)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] connect $best
  puts [format "macro clock %s on %s, %.1f ps at SS" $name [$best getName] $best_arrival]
}
global_connect
detailed_placement

# propagated clock and port budgets from the built tree
set ::clock_tree_built 1
read_constraints

# clock-gate levels between the clk port and each register
proc gate_levels {net} {
  global gate_levels_of
  if {[info exists gate_levels_of($net)]} {
    return $gate_levels_of($net)
  }
  set levels 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set levels [expr {1 + [gate_levels [[$inst findITerm CLK] getNet]]}]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set levels [gate_levels [[$inst findITerm A] getNet]]
    }
  }
  set gate_levels_of($net) $levels
  return $levels
}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_property $pin full_name]]
  if {[gate_levels [$iterm getNet]] > 1} {
    error "[get_property $pin full_name] sits behind more than one clock gate"
  }
}

# setup and hold repair
set_max_fanout $max_fanout [current_design]
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
check_supplies
check_constrained

estimate_parasitics -placement
report_stage 10_cts
report_timing_summary $build/reports/10_cts_timing.txt
report_register_clock $build/reports/10_cts_clock.txt
save_stage 10_cts
