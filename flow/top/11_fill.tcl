# Filler and decap cells, supply connections and the layout netlist
source flow/common/settings.tcl
source flow/top/config.tcl
source flow/common/clocked.tcl
open_stage 10_route
read_hopper_views SS

# Decaps take the larger gaps and plain fillers the rest. None of them reach above M1, so the routed wires
# stay as they are.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

drt::check_drc -output_file $build/reports/11_fill_drc.rpt
set channel [open $build/reports/11_fill_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set report $build/reports/11_fill.txt
report_design_area > $report
set out [open $report a]
puts $out "router checker markers $markers"
close $out

save_stage 11_fill
write_verilog -remove_cells $fill_cells $build/11_fill.v
if {$markers} {
    error "router checker: $markers markers after fill, see $build/reports/11_fill_drc.rpt"
}
