# Scan flops in place of the top's own flops
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 4_taps
read_hopper_views SS

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same threshold voltage, under the same name, so that registers still match
# the RTL. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Every flop of the top is now a scan flop without an asynchronous reset.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "swapped $swapped flops to scan flops"

save_stage 5_scan_swap
