# Clock trunk and spines to the hoppers, register trees, then setup and hold repair on the propagated clock
source flow/common/settings.tcl
source flow/top/config.tcl
source flow/common/clocked.tcl
source flow/top/clocked.tcl
open_stage 8_place {SS FF}
read_hopper_views {SS FF}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# sinks off the port net
set clock_net [[$block findBTerm clk] getNet]
set hopper_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend hopper_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
if {[llength $hopper_pins] != 8} {
    error "expected eight hopper clock pins on clk, found [llength $hopper_pins]"
}

# A buffer of the hand-built tree at (x, y) in um, driven by net input. Returns its output net.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set unit [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $unit) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    return $net
}

# trunk line and spine columns
# The trunk follows the middle of the channel between the rows. Each column's spine stands in the middle of
# the channel west of that column, where the soft lanes of the floorplan kept room.
set north_bottom {}
set south_top {}
foreach iterm $hopper_pins {
    set box [[$iterm getInst] getBBox]
    lappend north_bottom [$box yMin]
    lappend south_top [$box yMax]
}
set trunk_y [expr {([tcl::mathfunc::max {*}$north_bottom] + [tcl::mathfunc::min {*}$south_top]) / 2.0 / $unit}]
set spines {}
foreach iterm $hopper_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    dict lappend spines [expr {round($pin_x / $unit - $channel / 2.0)}] $iterm
}
set spine_xs [lsort -real [dict keys $spines]]
if {[llength $spine_xs] != 4} {
    error "expected four hopper columns, found [llength $spine_xs]"
}

# trunk from the port to the centre of the four spines
# The port sits on the trunk line, so the trunk runs straight east with a repeater every trunk span.
lassign [[[$block findBTerm clk] getBBox] xMax] port_x
set root_x [expr {$port_x / double($unit) + $core_margin + 1.0}]
set centre_x [expr {([lindex $spine_xs 0] + [lindex $spine_xs 3]) / 2.0}]
set repeaters [expr {int(ceil(($centre_x - $root_x) / $trunk_span))}]
set net [clock_buffer clktrunk_root $trunk_buffer $root_x $trunk_y $clock_net]
for {set step 1} {$step < $repeaters} {incr step} {
    set x [expr {$root_x + $step * ($centre_x - $root_x) / $repeaters}]
    set net [clock_buffer clktrunk_repeater$step $trunk_buffer $x $trunk_y $net]
}
set centre_net [clock_buffer clktrunk_centre $trunk_buffer $centre_x $trunk_y $net]

# Two branches, each midway between the spines of its pair of columns, and a spine buffer at each column's
# crossing with the trunk driving the north and the south hopper pin. Every hopper pin is then four buffers
# and the same lengths of wire from the centre.
foreach half {west east} pair [list [lrange $spine_xs 0 1] [lrange $spine_xs 2 3]] {
    set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set branch_net [clock_buffer clktrunk_$half $trunk_buffer $branch_x $trunk_y $centre_net]
    foreach spine_x $pair {
        set column [lsearch -exact $spine_xs $spine_x]
        set spine_net [clock_buffer clkspine_$column $trunk_buffer $spine_x $trunk_y $branch_net]
        foreach iterm [dict get $spines $spine_x] {
            $iterm connect $spine_net
        }
    }
}

# register tree roots
# The top's ungated registers hang below a root buffer at the centre, and each clock gate on a root buffer
# of its own beside it. The tree builder does not balance a gated branch against the rest, and a gate left
# on the register net came some 160 ps late. Fed from the centre, a gate's registers start early, and delay
# buffers bring each group to its aim once the trees exist.
set register_net [clock_buffer clkreg_root $trunk_buffer $centre_x [expr {$trunk_y - 1.0}] $centre_net]
set ungated {}
set gates {}
foreach iterm $register_pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set root clkgate_[dict size $gates]
        set gate_net [clock_buffer $root $trunk_buffer $centre_x [expr {$trunk_y + 1.0}] $centre_net]
        $iterm connect $gate_net
        set pins {}
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink getIoType] eq "INPUT"} {
                lappend pins [[$sink getInst] getName]/[[$sink getMTerm] getName]
            }
        }
        dict set gates $root $pins
    } else {
        $iterm connect $register_net
        lappend ungated [$inst getName]/[[$iterm getMTerm] getName]
    }
}
set trunk_insts [lmap inst [$block getInsts] {
    if {![string match clktrunk_* [$inst getName]] && ![string match clkspine_* [$inst getName]]} continue
    set inst
}]
global_connect
detailed_placement

# register trees for clk below its roots, and for reg_clk from its port
# The tree builder gives a net behind a clock gate a tree only when the net is listed.
set reg_clock_net [[$block findBTerm reg_clk] getNet]
set tree_nets {}
set gate_nets [lmap root [dict keys $gates] { [[$block findInst $root] findITerm Y] getNet }]
set front [list $register_net $reg_clock_net {*}$gate_nets]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend front [[$inst findITerm GCLK] getNet]
        }
    }
    if {$net ni $gate_nets} {
        lappend tree_nets [$net getName]
    }
}
puts "tree nets: $tree_nets"
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 -clk_nets $tree_nets

# propagated clock from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# balance against the hoppers
# Each hopper's flops see its pin's arrival plus the latency that its timing view states. The ungated
# registers aim at the latest hopper pin plus that latency, so that paths into and out of the hoppers keep
# their whole cycle and hold across the boundary needs no padding. The gated registers then aim at the
# ungated ones.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Delay buffers go in ahead of a root until the mean arrival at its registers reaches the aim.
proc delay_to_aim {root pins aim} {
    global delay_buffer
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set arrival [mean_arrival $pins]
    set count 0
    set step 0.0
    while {$arrival < $aim - $step / 2 && $count < 40} {
        incr count
        set input [[$root findITerm A] getNet]
        [$root findITerm A] disconnect
        lassign [$root getLocation] x y
        set delayed [clock_buffer [$root getName]_delay$count $delay_buffer [expr {double($x) / $unit}] \
            [expr {double($y) / $unit}] $input]
        [$root findITerm A] connect $delayed
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_arrival $pins]
        set step [expr {$arrival - $previous}]
    }
    if {$arrival < $aim - 20.0} {
        error [format "%s: registers reach %.1f ps against an aim of %.1f ps after %d delay buffers" \
            [$root getName] $arrival $aim $count]
    }
    puts [format "%s: registers %.1f ps at SS against an aim of %.1f ps, after %d delay buffers" \
        [$root getName] $arrival $aim $count]
    return $arrival
}

set hopper_arrival 0.0
set hopper_slew 0.0
foreach iterm $hopper_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set hopper_arrival [expr {max($hopper_arrival, [get_property $pin arrival_max_rise])}]
    set hopper_slew [expr {max($hopper_slew, [get_property $pin slew_max_rise])}]
}
set latency [hopper_latency $hopper_slew]
puts [format "hopper pins %.1f ps (slew %.1f ps), hopper latency %.1f ps, at SS" $hopper_arrival $hopper_slew $latency]
set arrival [delay_to_aim [$block findInst clkreg_root] $ungated [expr {$hopper_arrival + $latency}]]
dict for {root pins} $gates {
    delay_to_aim [$block findInst $root] $pins $arrival
}
global_connect
detailed_placement

# The hand-built trunk keeps its cells and sizes through repair.
set_dont_touch [lmap inst $trunk_insts { get_cells [$inst getName] }]

# repair on the propagated clock
# The unconstrained-endpoint check of the placement stages is left out from here on. With the clock
# propagated the timer counts the reset synchronizers' first stages as unconstrained, because their hold
# check is false by design.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
set_dont_use {HB*}
repair_timing -setup -setup_margin 20
unset_dont_use {HB*}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage 9_cts
report_timing_summary $build/reports/9_cts_timing.txt
report_top_clock $build/reports/9_cts_clock.txt
save_stage 9_cts
