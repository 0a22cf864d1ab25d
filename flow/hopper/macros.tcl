# Macro placement and keep-out halos
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $unit}]
set core_bottom [expr {double([$core yMin]) / $unit}]
set core_right [expr {double([$core xMax]) / $unit}]
set core_top [expr {double([$core yMax]) / $unit}]

# Each role must match exactly one instance of its macro.
set instance {}
foreach {role rule} $macro_roles {
  lassign $rule master pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro role $role matches [llength $found] instances of $master"
  }
  dict set instance $role [lindex $found 0]
}

proc width {role} {
  global instance unit
  expr {double([[[dict get $instance $role] getMaster] getWidth]) / $unit}
}
proc height {role} {
  global instance unit
  expr {double([[[dict get $instance $role] getMaster] getHeight]) / $unit}
}

# Lower-left corners, rounded down onto the site and row grid of the core.
# The router reaches an SRAM pin only on an M4 track, so the macro then moves
# down, by less than a track pitch, until its pins stand on the tracks.
set m4_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
proc put {role x y} {
  global instance macro_orientation core_left core_bottom m4_tracks unit
  set x [expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / 0.27 + 1e-6) * 0.27}]
  set inst [dict get $instance $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orientation $role] -exact
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set track [lindex $m4_tracks [lsearch -integer -sorted -bisect $m4_tracks $pin_y]]
  set y [expr {$y - double($pin_y - $track) / $unit}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orientation $role] -exact
  $inst setPlacementStatus FIRM
}

# group table and plans, pins east toward ingress and the dwell unit
put group_table $core_left [expr {$core_top - [height group_table]}]
set plan_x [expr {$core_left + [width group_table] + $plan_channel}]
put plan0 $plan_x [expr {$core_top - [height plan0]}]
put plan1 $plan_x [expr {$core_top - [height plan0] - $macro_gap - [height plan1]}]

# 1R1W columns, node, bitmap and descriptor from north to south, bank 1
# mirrored at the west and bank 0 at the east edge
set east_x [expr {$core_right - [width node0]}]
set west_x [expr {$east_x - $copy_channel - [width node1]}]
foreach {column x} [list 1 $west_x 0 $east_x] {
  set y $core_top
  foreach kind {node bits desc} {
    set y [expr {$y - [height $kind$column]}]
    put $kind$column $x $y
    set y [expr {$y - $macro_gap}]
  }
}

# keep-out halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece
foreach {role inst} $instance {
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $unit)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

check_macros
foreach {role inst} $instance {
  set box [$inst getBBox]
  puts [format "%-12s %-24s %-4s %8.3f %8.3f %8.3f %8.3f" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
save_stage 2_macros
