# Power grid and bump array
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 2_pins
read_hopper_views SS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid, whose M9 straps take the bumps
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$strap_m5
add_pdn_stripe -grid top -layer M8 {*}$strap_m8 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 {*}$strap_m9 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# V6 cuts need 45 nm of space, which neither the LEF's 34 nm default nor its bar cuts give. Three rows of
# cuts keep each stack off all but a few of the channels' M6 tracks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 3 -dont_use_vias {.*widePWR.*}
# V8 arrays are drawn at a 0.114 um cut pitch, at which sign-off's comparison of GDS and wires passes.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# hoppers, joined from M9 down to their M6 supply pins
# One track of M7 per stack leaves the rest of M7 over the hoppers to the wires that cross them.
define_pdn_grid -name hopper -macro -cells bhs_hopper -grid_over_boundary
add_pdn_connect -grid hopper -layers {M6 M9} -cut_pitch 0.114 -min_width_layers M7 -dont_use_vias {.*widePWR.*}

pdngen -failed_via_report $build/reports/3_pdn_failed_vias.rpt

# M9 straps of each net
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [list [$wire xMin] [$wire xMax]]
        }
    }
    set straps($net_name) [lsort -unique $straps($net_name)]
}

# M8 over the hoppers
# pdngen keeps the top's M8 off the hoppers, because the stacks down to their pins pass through M8. Straps
# are drawn over each hopper in the gaps between its pairs of M6 supply pins, one net to a gap, and joined
# to each M9 strap of their net by the same V8 array as the crossings in the channels.
set pin_edges {}
foreach mterm [[[ord::get_db] findMaster bhs_hopper] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend pin_edges [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set pin_edges [lsort -integer -index 0 $pin_edges]
set widest 0
for {set index 1} {$index < [llength $pin_edges]} {incr index} {
    set gap_low [lindex $pin_edges $index-1 1]
    set gap [expr {[lindex $pin_edges $index 0] - $gap_low}]
    if {$gap > $widest} {
        set widest $gap
        set first_gap $gap_low
    }
}
set pin_pitch [expr {[lindex $pin_edges 2 0] - [lindex $pin_edges 0 0]}]
set strap_width [ord::microns_to_dbu [lindex $strap_m8 1]]
set crossing ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getBottomLayer] eq [[ord::get_db_tech] findLayer M8]
                && [$wire getDX] == $strap_width && [$wire getDY] == $strap_width} {
            set crossing [$wire getBlockVia]
        }
    }
}
if {$crossing eq ""} {
    error "no V8 array of a full M8 and M9 crossing to copy"
}
set m8 [[ord::get_db_tech] findLayer M8]
set hopper_straps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bhs_hopper"} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] + $first_gap + ($widest - $strap_width) / 2}]
    for {set k 0} {$bottom + $strap_width <= [$box yMax]} {incr k} {
        set net [$block findNet [expr {$k % 2 ? "VSS" : "VDD"}]]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m8 [$box xMin] $bottom [$box xMax] [expr {$bottom + $strap_width}] STRIPE
        foreach strap $straps([$net getName]) {
            lassign $strap low high
            if {$low >= [$box xMin] && $high <= [$box xMax]} {
                odb::dbSBox_create $swire $crossing [expr {($low + $high) / 2}] [expr {$bottom + $strap_width / 2}] STRIPE
            }
        }
        incr hopper_straps
        set bottom [expr {$bottom + $pin_pitch}]
    }
}
puts "M8 straps over the hoppers: $hopper_straps"

check_power_grid -net VDD
check_power_grid -net VSS

# bump array
# Bumps alternate VDD and VSS like a checkerboard. A column of bumps stands on every channel between hopper
# columns, whose straps would else be fed only from the strips, and so one more stands over the east quarter
# of every hopper, where its six 1R1W macros are. The rows are centred on the die.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set hopper_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bhs_hopper"} {
        lappend hopper_west [ord::dbu_to_microns [[$inst getBBox] xMin]]
        set hopper_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
set hopper_west [lsort -real -unique $hopper_west]
set column_pitch [expr {[lindex $hopper_west 1] - [lindex $hopper_west 0]}]
set bump_pitch [expr {$column_pitch / $bumps_per_column}]
set anchor [expr {([lindex $hopper_west 0] + $hopper_width + [lindex $hopper_west 1]) / 2}]
set first_x [expr {$anchor - floor(($anchor - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
set rows [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
set first_y [expr {$height / 2 - ($rows - 1) * $bump_pitch / 2}]
puts [format "bump pitch %.3f um, pad %.1f um" $bump_pitch $bump_pad]

# Each bump feeds the straps of its net that its pad covers, at points 2 um apart along each of them.
set table [open $build/bumps.csv w]
set toml [open $build/bumps.toml w]
puts $table "bump,net,x_um,y_um"
puts $toml "# Bump feed points of the top power grid, written by flow/top/3_pdn.tcl; do not edit\n\[power\]"
set count 0
foreach net_name {VDD VSS} {
    set points {}
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$first_y + $j * $bump_pitch}]
        for {set i 0} {$first_x + $i * $bump_pitch <= $width - $bump_pad / 2} {incr i} {
            if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} continue
            set x [expr {$first_x + $i * $bump_pitch}]
            puts $table [format "B%d_%d,%s,%.3f,%.3f" $i $j $net_name $x $y]
            incr count
            foreach strap $straps($net_name) {
                set centre [ord::dbu_to_microns [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]]
                if {abs($centre - $x) > $bump_pad / 2} continue
                for {set dy [expr {-$bump_pad / 2}]} {$dy <= $bump_pad / 2} {set dy [expr {$dy + 2.0}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $table
close $toml
puts "bumps: $count"

save_stage 3_pdn
