# Start of the aging hopper: the revision's netlist in the frozen floorplan.
# Outline, rows, tracks, pins, macros, halos, power grid and taps all come
# from the base revision's DEF; nothing here places or draws any of them.
source flow/common/settings.tcl
source flow/hopper/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners SS
read_verilog $build/synth.v
link_design $design
read_constraints
source $platform/setRC.tcl
router_settings

# The floorplan reading of a DEF places only instances and fills only nets
# that the netlist already has. The supply nets with their pins, and the taps
# by the names and cells that the frozen DEF gives, are therefore made first;
# the DEF then places every macro and tap, and brings the pins, rows, tracks,
# halos and the power grid's wires.
set db [ord::get_db]
set block [ord::get_db_block]
foreach {name use} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $use
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $use
  $bterm setSpecial
}
set frozen_taps 0
set def [open $::env(FROZEN_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s+- (\S+) (TAPCELL\S*) } $line -> name master]} {
    odb::dbInst_create $block [$db findMaster $master] $name
    incr frozen_taps
  }
}
close $def
read_def -floorplan_initialize $::env(FROZEN_DEF)

set frozen_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed by the frozen floorplan"
    }
    incr frozen_macros
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$inst isPlaced]} { incr taps }
}
if {$taps != $frozen_taps} {
  error "$taps of the frozen floorplan's $frozen_taps taps are placed"
}
foreach name {VDD VSS} {
  if {[llength [[$block findNet $name] getSWires]] == 0} {
    error "the frozen floorplan gives $name no grid"
  }
}
puts "start: $frozen_macros macros and $taps taps from the frozen floorplan"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_macros
save_stage 5_taps
