# Scan chains by location
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 6_1_spares
read_hopper_views SS

set block [ord::get_db_block]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that reaches a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "no clock port reaches [[$iterm getInst] getName]"
}

# Puts an input pin on a net, unless it is there already.
proc join_pin {iterm net} {
    if {[$iterm getNet] eq $net} {
        return 0
    }
    $iterm disconnect
    $iterm connect $net
    return 1
}

# Moves a scan output port onto the net that ends its chain, and removes the tie cell that held it low.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old eq $net} {
        return 0
    }
    $bterm disconnect
    $bterm connect $net
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    return 1
}

# Where a net's value comes from, through the buffers and inverter pairs that placement added: a port or
# INSTANCE/PIN, marked inverted where an odd number of inverters lies between.
proc source_of {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName][expr {$inverted ? " inverted" : ""}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [$inst getName]/[[$driver getMTerm] getName][expr {$inverted ? " inverted" : ""}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc port_net {name} {
    [$::block findBTerm $name] getNet
}

# Nearest-neighbour walk from a start point over the given flops.
proc walk {flops start} {
    set order {}
    lassign $start x y
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign [centre $flop] x y
    }
    return $order
}

# top's own flops by clock domain
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}

# The clk flops make a north and a south chain of equal length, the reg_clk flops one chain.
set by_height [lsort -real -decreasing -index 1 [lmap flop [dict get $domains clk] {
    list $flop [lindex [centre $flop] 1]
}]]
set core_flops [lmap pair $by_height {lindex $pair 0}]
set half [expr {[llength $core_flops] / 2}]
set chains [list 8 [lrange $core_flops 0 $half-1] 9 [lrange $core_flops $half end] 10 [dict get $domains reg_clk]]

set listing [open $build/reports/scan_chains.txt w]
foreach {chain flops} $chains {
    set start [centre [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]]
    set order [walk $flops $start]
    # A chain must not end on a synchronizer's first stage, so the last flop that is none moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
        join_pin [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        puts $listing "$chain [$flop getName]"
    }
    drive_port scan_out\[$chain\] $previous
    set clocks [lsort -unique [lmap flop $order {clock_root [$flop findITerm CLK]}]]
    if {[llength $clocks] != 1} {
        error "chain $chain mixes the clocks $clocks"
    }
    puts "chain $chain: [llength $order] flops on $clocks"
}

# hopper rows: chain k of the four hoppers of a row, west to east, is top chain 4 * row + k
set hoppers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bhs_hopper"} {
        lappend hoppers [list $inst {*}[centre $inst]]
    }
}
set middle [expr {[[$block getDieArea] yMax] / 2}]
set rewired 0
foreach row {0 1} {
    set members {}
    foreach entry [lsort -integer -index 1 $hoppers] {
        lassign $entry inst x y
        if {($y > $middle) == ($row == 0)} {
            lappend members $inst
        }
    }
    for {set k 0} {$k < 4} {incr k} {
        set chain [expr {4 * $row + $k}]
        set previous [port_net scan_in\[$chain\]]
        set expected scan_in\[$chain\]
        foreach inst $members {
            set scan_input [$inst findITerm scan_in\[$k\]]
            if {[source_of [$scan_input getNet]] ne $expected} {
                incr rewired [join_pin $scan_input $previous]
            }
            set previous [[$inst findITerm scan_out\[$k\]] getNet]
            set expected [$inst getName]/scan_out\[$k\]
            puts $listing "$chain [$inst getName]"
        }
        if {[source_of [port_net scan_out\[$chain\]]] ne $expected} {
            incr rewired [drive_port scan_out\[$chain\] $previous]
        }
    }
    puts "row $row: [join [lmap inst $members {$inst getName}] { -> }]"
}
close $listing
puts "hopper chain pins rewired: $rewired"

# Tie cells left without a load go, but for the spares and the revision byte's
# unused cells, which are do-not-touch and stay for metal-only changes.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

save_stage 7_scan_stitch
write_verilog $build/7_scan_stitch.v
