# Well taps and row end caps
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 3_pdn
read_hopper_views SS

# A 25 um step keeps every cell within about 13 um of a tap, inside the kit's 30 um. tapcell cuts the rows
# again, so it gets the floorplan's halo.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $hopper_halo -halo_width_y $hopper_halo
global_connect

# every row piece must hold a tap
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} continue
    set box [$inst getBBox]
    lappend taps([$box yMin]) [$box xMin]
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[info exists taps([$box yMin])]} {
        foreach x $taps([$box yMin]) {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
puts "rows [llength [$block getRows]], rows without a tap $bare"
if {$bare} {
    error "$bare rows have no tap"
}

save_stage 4_taps
