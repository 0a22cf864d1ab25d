# Abstract LEF and one corner's timing view of the routed hopper, for the top
source flow/common/settings.tcl
source flow/hopper/config.tcl
source flow/common/clocked.tcl
set corner $::env(VIEW_CORNER)
open_clocked_stage final $corner

# The SDC of this session has no driving cells, which would count the clock
# port's driver into every arc of the view.
extract_routed views_final/bhs_hopper_[string tolower $corner]
write_timing_model -library_name bhs_hopper_[string tolower $corner] -cell_name bhs_hopper \
  $build/views_final/bhs_hopper_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views_final/bhs_hopper.lef
}
