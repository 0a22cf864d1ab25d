# Metal-only change on a routed, filled layout
#
# The edits of METAL_EDITS rewire pins of cells that are already placed (a
# spare gate, a revision tie cell); no cell is added, removed, sized or moved,
# and the fill stays, so the base layers are those of the start. Only the nets
# whose pins changed lose their wires and are routed again.
source flow/common/settings.tcl
source flow/$::env(LEVEL)/config.tcl
source flow/common/clocked.tcl

# the start is the routed layout, copied to start.odb in this build folder
if {$::env(LEVEL) eq "top"} {
  source flow/top/clocked.tcl
  open_top_clocked_stage start {SS FF}
} else {
  open_clocked_stage start {SS FF}
}

set block [ord::get_db_block]
set routing_layer_range M2-$max_routing_layer
set_routing_layers -signal $routing_layer_range -clock M4-$max_routing_layer

# edit helpers
proc metal_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc metal_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "metal edit: no pin $name"
  }
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  return $iterm
}

proc metal_connect {pin net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  set iterm [metal_pin $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  puts "metal edit: $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

proc metal_disconnect {pin} {
  set iterm [metal_pin $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  puts "metal edit: $pin taken off [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
}

# cell places before the edits, to prove that none moves
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [metal_net_pins]

global_route -start_incremental
source $::env(METAL_EDITS)

# wires of the touched nets off, then route them again
set after [metal_net_pins]
set rerouted {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    error "metal edit: net $name was removed"
  }
}
puts "metal edit: [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build/reports/metal_congestion.rpt

set pin_edge_blockages [block_macro_pin_edges]
detailed_route -output_drc $build/reports/metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach blockage $pin_edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# no cell added, removed, resized or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "metal edit: cell $name was added"
  }
  if {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "metal edit: cell $name was resized or moved"
  }
  dict unset places $name
}
if {[dict size $places]} {
  error "metal edit: cells removed: [dict keys $places]"
}

extract_routed final
report_timing_summary $build/reports/metal_timing.txt
set out [open $build/reports/metal_timing.txt a]
puts $out "nets routed again [llength $rerouted]"
puts $out "router violations $violations"
close $out

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
if {$violations} {
  error "router: $violations violations after the metal edit, see $build/reports/metal_drc.rpt"
}
