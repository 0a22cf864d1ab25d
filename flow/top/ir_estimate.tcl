# Static drop of the placed top, fed at the bumps
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 8_place TT
read_hopper_views TT

# The kit gives M8 and M9 no resistance. Sign-off takes them as M7, 0.401 ohm a square, which is 0.01 kohm
# a micron at their 40 nm width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Each hopper draws its macros' power by the IR rule (4 mW for the 256x128, 2 mW for each of the eight
# others) and an estimate of its logic. The top's own cells draw what the timer gives at default activity.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bhs_hopper"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {($hopper_macro_mw + $hopper_logic_mw) / 1000.0}]
    }
}

set volts [dict create VDD 0.7 VSS 0.0]
set report [open $build/reports/ir_estimate.txt w]
foreach net_name {VDD VSS} {
    # bumps as sources, from the table of the power grid stage
    set sources [open $build/reports/bumps_$net_name.vsrc w]
    set table [open $build/bumps.toml]
    set in_net 0
    while {[gets $table line] >= 0} {
        if {[regexp {^sources\.(\w+)} $line -> name]} {
            set in_net [expr {$name eq $net_name}]
        } elseif {$in_net && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
            puts $sources "$x, $y, 1.6, [dict get $volts $net_name]"
        }
    }
    close $table
    close $sources
    analyze_power_grid -net $net_name -vsrc $build/reports/bumps_$net_name.vsrc \
        -voltage_file $build/reports/ir_$net_name.csv
    # worst drop over the instance pins of the net
    set csv [open $build/reports/ir_$net_name.csv]
    gets $csv
    set worst 0.0
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - [dict get $volts $net_name])}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 end-1]
        }
    }
    close $csv
    puts $report [format "%s worst drop %.2f mV (%.2f %% of 0.7 V) at %s" $net_name [expr {$worst * 1000}] \
        [expr {$worst / 0.7 * 100}] $where]
}
close $report
