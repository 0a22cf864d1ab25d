# Top clock report, shared by the stages behind the clock tree

# Late arrival at SS with the derate: the hopper clock pins one by one, then the spread and the latest of the
# top's own registers on each clock. The hopper's own latency comes on top of its pin's arrival.
proc report_top_clock {report} {
    set block [ord::get_db_block]
    set out [open $report w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        puts $out [format "hopper pin %s/clk %.1f ps" [$inst getName] $arrival]
    }
    foreach clock {clk reg_clk} {
        set arrivals {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {[[$inst getMaster] isBlock]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $out [format "%s registers %d, late arrival at SS %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $clock [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [expr {$high - $low}]]
    }
    close $out
    report_clock_latency -scenes SS -digits 1 >> $report
    report_clock_latency -scenes FF -digits 1 >> $report
}

# The hopper's own clock latency at SS for a given slew at its clock pin, from the max_clock_tree_path arc
# that its timing view states, interpolated in the arc's slew table.
proc hopper_latency {slew} {
    set channel [open $::hopper_views/bhs_hopper_ss.lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "no max_clock_tree_path arc in $::hopper_views/bhs_hopper_ss.lib"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

# A stage behind the tree: the hopper views come in before the constraints are read again with the propagated
# clock, since that reading stops on any warning.
proc open_top_clocked_stage {previous corners} {
    open_stage $previous $corners
    read_hopper_views $corners
    estimate_parasitics -placement
    worst_slack -max
    set ::clock_tree_built 1
    read_constraints
}
