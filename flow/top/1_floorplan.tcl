# Die, rows and the eight hoppers
source flow/common/settings.tcl
source flow/top/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $hopper_lef
read_corners SS
read_hopper_views SS
read_verilog $build/synth.v
link_design $design
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $platform/setRC.tcl
router_settings

set block [ord::get_db_block]
set hopper_master [[ord::get_db] findMaster bhs_hopper]
set hopper_width [ord::dbu_to_microns [$hopper_master getWidth]]
set hopper_height [ord::dbu_to_microns [$hopper_master getHeight]]
puts "hopper outline $hopper_width x $hopper_height um"

proc on_grid {value} {
    expr {round($value / $::hopper_grid) * $::hopper_grid}
}
set column_pitch [on_grid [expr {$hopper_width + $channel}]]
set row_pitch [on_grid [expr {$hopper_height + $channel}]]
set left [on_grid $strip_west]
set bottom [on_grid $strip_south]

# 2:1 die: the north strip takes any extra height, the west strip any extra width
set width [expr {$left + 3 * $column_pitch + $hopper_width + $strip_east}]
set height [expr {$bottom + $row_pitch + $hopper_height + $strip_north}]
if {$width > 2 * $height} {
    set height [expr {ceil($width / 2 / $hopper_grid) * $hopper_grid}]
} else {
    set left [expr {$left + ceil((2 * $height - $width) / $hopper_grid) * $hopper_grid}]
    set height [expr {ceil($height / $hopper_grid) * $hopper_grid}]
}
set width [expr {2 * $height}]
puts [format "die %.3f x %.3f um, channels %.3f and %.3f um, strips west %.3f south %.3f" $width $height \
    [expr {$column_pitch - $hopper_width}] [expr {$row_pitch - $hopper_height}] $left $bottom]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# hoppers 0 to 3 west to east in the north row, 4 to 7 in the south row, all R0
# A hopper's number is that of the copy_valid port that its own copy_valid pin drives.
set hoppers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bhs_hopper"} {
        lappend hoppers $inst
    }
}
if {[llength $hoppers] != 8} {
    error "expected eight bhs_hopper instances, found [llength $hoppers]"
}
foreach inst $hoppers {
    set index ""
    foreach bterm [[[$inst findITerm copy_valid] getNet] getBTerms] {
        regexp {^copy_valid\[(\d)\]$} [$bterm getName] -> index
    }
    if {$index eq ""} {
        error "[$inst getName] drives no copy_valid port"
    }
    set x [expr {$left + ($index % 4) * $column_pitch}]
    set y [expr {$bottom + ($index < 4 ? $row_pitch : 0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "hopper %d at (%.3f, %.3f)" $index $x $y]
}

# clock lanes
# The trunk runs along the middle of the channel between the rows and a spine climbs each column's west
# channel from the south hopper's clock pin to the north one's. Soft blockages keep logic off these lanes
# in global placement, so that the tree's buffers find room later.
foreach inst $hoppers {
    set box [$inst getBBox]
    set pin_box [[[$inst findITerm clk] getMTerm] getBBox]
    set pin_y [ord::dbu_to_microns [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set west [ord::dbu_to_microns [$box xMin]]
    if {[ord::dbu_to_microns [$box yMin]] > $bottom} {
        set north_pin($west) $pin_y
    } else {
        set south_pin($west) $pin_y
    }
}
set trunk_y [expr {$bottom + ($hopper_height + $row_pitch) / 2}]
create_blockage -soft -region [list $core_margin [expr {$trunk_y - $clock_lane / 2}] \
    [expr {$width - $core_margin}] [expr {$trunk_y + $clock_lane / 2}]]
foreach west [lsort -real [array names north_pin]] {
    set spine_x [expr {$west - ($column_pitch - $hopper_width) / 2}]
    create_blockage -soft -region [list [expr {$spine_x - $clock_lane / 2}] $south_pin($west) \
        [expr {$spine_x + $clock_lane / 2}] $north_pin($west)]
}

# Rows keep a halo off each hopper, so the pins on its edges stay free for the top's wires.
cut_rows -halo_width_x $hopper_halo -halo_width_y $hopper_halo

report_design_area
save_stage 1_floorplan
