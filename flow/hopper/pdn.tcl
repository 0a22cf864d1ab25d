# Power grid with M6 supply pins
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The rows along the bank 1 column's pin edge hold the drivers of its inputs,
# the densest load of the grid. The M5 straps step from there, so the first
# pair stands over those rows, and the channel is as wide as ten steps.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $unit}]
foreach inst [$block getInsts] {
  if {[string match [lindex [dict get $macro_roles node1] 1] [$inst getName]] && [$inst isBlock]} {
    set channel_rows [expr {double([[$inst getBBox] xMax]) / $unit + $macro_halo + 0.054}]
  }
}
set pitch [dict get $strap_m5 -pitch]
set offset [expr {fmod($channel_rows - $core_left, $pitch)}]

# standard cells
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -offset [format %.3f $offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The bitmap SRAMs draw as much as the 128x64 ones through half the M4
# stripes, so they get M5 straps of their own at a finer pitch, joined to the
# M6 straps above.
define_pdn_grid -name bitmap -macro -cells {fakeregfile_64x64} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid bitmap -layer M5 {*}$strap_bitmap_m5
add_pdn_connect -grid bitmap -layers {M4 M5}
add_pdn_connect -grid bitmap -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_pdn
