# Clock tree of the flat design: insertion and skew of clk at SS, clock gates inside each hopper
source scripts/flat_design.tcl
set check clock-tree
set insertion_limit 600.0
set die_skew_limit 100.0
set hopper_skew_limit 80.0
set gate_level_limit 1

foreach file [list $::env(TOP_NETLIST) $::env(HOPPER_NETLIST)] {
  if {![file isfile $file]} {
    verdict $check "no netlist $file" 0
  }
}

# clock gates on the clock path of a pin, counted back to where the hierarchy ends
set gates_of {}
proc clock_gates {pin} {
  global gates_of
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $gates_of $key]} {
    return [dict get $gates_of $key]
  }
  set gates 0
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[get_property $driver is_hierarchical]} {
      continue
    }
    set cell [get_property $driver instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gates [expr {1 + [clock_gates [get_pins -of_objects $cell -filter "name == CLK"]]}]
    } elseif {[llength $inputs] == 1} {
      set gates [clock_gates [lindex $inputs 0]]
    }
  }
  dict set gates_of $key $gates
  return $gates
}

if {[catch {
  read_libraries
  read_verilog $::env(HOPPER_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {[llength $missing]} {
    link_design bhs_top
    set hoppers [get_cells -filter "ref_name == bhs_hopper" *]
  } else {
    set hoppers [link_flat]
  }
  set hopper_names [lmap hopper $hoppers { get_full_name $hopper }]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FUNC)

  # flops of clk, macros and clock gates aside
  set sinks {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match SDF* [get_property [get_property $pin instance] ref_name]] &&
        ![string match DFF* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "no flop on clk"
  }

  # Clock gates between a hopper's clock pin and each of its flops. The walk
  # goes back through single-input cells and gates' clock pins, and stops
  # where a net has no driver inside the hopper, at its clock port.
  set gate_levels 0
  set deepest ""
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] ni $hopper_names} {
      continue
    }
    set levels [clock_gates $pin]
    if {$levels > $gate_levels} {
      set gate_levels $levels
      set deepest $name
    }
  }
  puts [format "$check  deepest clock gating inside a hopper %d level%s (limit %d)" $gate_levels \
    [expr {$deepest eq "" ? "" : ", at $deepest"}] $gate_level_limit]
} message]} {
  verdict $check "stopped: [lindex [split $message \n] 0]" 0
}

if {[llength $missing]} {
  verdict $check "[join $missing {; }], so insertion and skew are not measured" 0
}

if {[catch {
  # Insertion is the late arrival of the rising clk edge at each flop's clock
  # pin, at SS with the SDC's 5% late derate on cells and wires, counted from
  # the clk port with the SDC's driving cell (BUFx4) on it, so that cell's
  # delay into the port's net is included. The arrival at the first cells
  # on that net shows its share.
  set entry 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      set entry [expr {max($entry, [get_property $pin arrival_max_rise])}]
    }
  }
  set earliest inf
  set latest -inf
  set hopper_spread {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set prefix [lindex [split [get_full_name $pin] /] 0]
    if {$prefix in $hopper_names} {
      if {![dict exists $hopper_spread $prefix]} {
        dict set hopper_spread $prefix [list $arrival $arrival]
      }
      lassign [dict get $hopper_spread $prefix] low high
      dict set hopper_spread $prefix [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
  set die_skew [expr {$latest - $earliest}]
  set hopper_skew 0.0
  dict for {prefix range} $hopper_spread {
    lassign $range low high
    puts [format "$check  %s insertion %.1f to %.1f ps, skew %.1f ps" $prefix $low $high [expr {$high - $low}]]
    set hopper_skew [expr {max($hopper_skew, $high - $low)}]
  }
  puts [format "$check  %d flops, insertion %.1f to %.1f ps (%.1f ps to the first cells on the clk net), latest at %s" \
    [llength $sinks] $earliest $latest $entry $latest_pin]
} message]} {
  verdict $check "stopped: [lindex [split $message \n] 0]" 0
}

set passed [expr {$latest <= $insertion_limit && $die_skew <= $die_skew_limit && $hopper_skew <= $hopper_skew_limit \
  && $gate_levels <= $gate_level_limit}]
verdict $check [format "insertion %.1f ps (limit %.0f), skew %.1f ps over the die (limit %.0f), %.1f ps in a hopper (limit %.0f), %d gate levels (limit %d)" \
  $latest $insertion_limit $die_skew $die_skew_limit $hopper_skew $hopper_skew_limit $gate_levels $gate_level_limit] $passed
