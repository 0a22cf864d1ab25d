# Abstract LEF and one corner's timing view of the routed top, for chip integration
source flow/common/settings.tcl
source flow/top/config.tcl
source flow/common/clocked.tcl
source flow/top/clocked.tcl
set corner $::env(VIEW_CORNER)
set name bhs_top_[string tolower $corner]
open_top_clocked_stage final $corner

# The SDC of this session has no driving cells, which would count the clock
# port's driver into every arc of the view. The hoppers are timed from their
# own views of the same corner.
extract_routed views/$name
write_timing_model -library_name $name -cell_name bhs_top $build/views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/bhs_top.lef
}
