# Pins by interface
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 1_floorplan
read_hopper_views SS

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# hopper outlines by hopper number
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bhs_hopper"} continue
    foreach bterm [[[$inst findITerm copy_valid] getNet] getBTerms] {
        regexp {^copy_valid\[(\d)\]$} [$bterm getName] -> index
    }
    set box [$inst getBBox]
    set outline($index) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }]
}
lassign $outline(0) - north_bottom - north_top
lassign $outline(4) - south_bottom - south_top

# clock at the west end of the channel between the rows, where the trunk starts
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {($south_top + $north_bottom) / 2}]] \
    -force_to_die_boundary

# buffer manager and release port at the north centre, release east of the descriptor bus
set centre [expr {$width / 2}]
set_io_pin_constraint -region top:[expr {$centre - 24}]-[expr {$centre + 16}] \
    -pin_names [get_ports {bm_valid bm_desc[*] bm_ready bm_count_valid bm_count[*]}]
set_io_pin_constraint -region top:[expr {$centre + 18}]-[expr {$centre + 30}] \
    -pin_names [get_ports {rel_valid rel_handle[*] rel_ready}]

# copy and beamformer ports of both hoppers of a column, under that column
for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach hopper [list $column [expr {$column + 4}]] {
        lappend names copy_valid\[$hopper\] copy_credit\[$hopper\] bf_valid\[$hopper\] bf_idle\[$hopper\]
        for {set bit [expr {5 * $hopper}]} {$bit < 5 * $hopper + 5} {incr bit} {
            lappend names copy_footprint\[$bit\] bf_footprint\[$bit\]
        }
        for {set bit [expr {64 * $hopper}]} {$bit < 64 * $hopper + 64} {incr bit} {
            lappend names copy_desc\[$bit\]
        }
    }
    lassign $outline($column) west - east -
    set_io_pin_constraint -region bottom:[expr {$west + 2}]-[expr {$east - 2}] -pin_names [get_ports $names]
}

# west edge: the register port, the north row's chains and the top's north chains beside the north row, the
# south row's chains and the top's south chain beside the south row
set_io_pin_constraint -region left:[expr {$north_bottom + 2}]-[expr {$north_top - 2}] \
    -pin_names [get_ports {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8] scan_in[10]
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8] scan_out[10]}]
set_io_pin_constraint -region left:[expr {$south_bottom + 2}]-[expr {$south_top - 2}] \
    -pin_names [get_ports {rst_n slot_sync scan_en
        scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]
        scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 \
    -min_distance 2 -min_distance_in_tracks

source flow/common/frozen_pins.tcl
apply_frozen_pins flow/top/pins_frozen.tcl

save_stage 2_pins
