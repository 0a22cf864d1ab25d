# Scan flop swap
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 5_taps

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop becomes its muxed-D twin of the same drive and threshold voltage,
# with SE on scan_en. Until the chains are stitched after the first global
# placement, SI takes the flop's own QN: every SI is then timed, and each QN
# already carries the one SI load that the chain will give it.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
global_connect
check_supplies

# No flop may be left without a scan twin.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "swapped $swapped flops to scan flops"
report_design_area
save_stage 6_scan_swap
