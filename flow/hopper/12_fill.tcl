# Filler and decap cells, supply connections and the netlist of the layout
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
open_stage 11_route

# Decaps take the larger gaps and plain fillers the rest, in the threshold
# voltage of their neighbours. None of them reach above M1, so the routed
# wires stay clean.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

drt::check_drc -output_file $build/reports/12_fill_drc.rpt
set channel [open $build/reports/12_fill_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set report $build/reports/12_fill.txt
report_design_area > $report
set out [open $report a]
puts $out "router checker markers $markers"
close $out

save_stage 12_fill
write_verilog -remove_cells $fill_cells $build/12_fill.v
