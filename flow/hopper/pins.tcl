# Pin placement by interface
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 2_macros

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $unit}]

proc ports {args} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Macro edges bound the stretches of edge that face logic.
proc macro_box {role} {
  global block unit macro_roles
  lassign [dict get $macro_roles $role] master pattern
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }]
    }
  }
  error "no macro for $role"
}
lassign [macro_box plan0] plan_left
lassign [macro_box node1] west_column_left - west_column_right
lassign [macro_box node0] east_column_left
lassign [macro_box desc0] - east_column_bottom
lassign [macro_box group_table] - group_bottom

proc span {edge from to names} {
  set_io_pin_constraint -region $edge:[format %.2f $from]-[format %.2f $to] -pin_names $names -group -order
}

# north, from the group table side eastward toward the release queue
set north_left [expr {$plan_left + 1}]
set north_right [expr {$east_column_left - 1}]
set width [expr {$north_right - $north_left}]
span top $north_left [expr {$north_left + 0.30 * $width}] [ports bc_valid bc_borrow bc_desc* bc_member bc_space]
span top [expr {$north_left + 0.30 * $width}] [expr {$north_left + 0.38 * $width}] [ports ss_*]
span top [expr {$north_left + 0.38 * $width}] [expr {$north_left + 0.80 * $width}] [ports rb_*]
span top [expr {$north_left + 0.80 * $width}] $north_right [ports tok_*]

# south, copy port under the channel between the 1R1W columns
span bottom [expr {$west_column_right + 1}] [expr {$east_column_left - 1}] [ports copy_*]
span bottom [expr {$west_column_left - 14}] [expr {$west_column_left - 1}] [ports bf_*]

# The clock pin stays at mid-height of the west edge, where the top's spine
# ends. The group table stands behind it, so the pin is on M6 and the clock
# enters over the macro.
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
span left 2 [expr {$group_bottom - 2}] [ports rst_n scan_en scan_in*]
span right 1.5 [expr {$east_column_bottom - 1}] [ports scan_out*]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/common/frozen_pins.tcl
apply_frozen_pins flow/hopper/pins_frozen.tcl

save_stage 3_pins
