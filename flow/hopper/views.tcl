# Abstract LEF and one corner's timing view of the placed hopper, for the top
source flow/common/settings.tcl
source flow/hopper/config.tcl
set corner $::env(VIEW_CORNER)
open_stage 9_place $corner

# The SDC of this session has no driving cells, which would count the clock
# port's driver into every arc of the view.
estimate_parasitics -placement
write_timing_model -library_name bhs_hopper_[string tolower $corner] -cell_name bhs_hopper \
  $build/views/bhs_hopper_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/bhs_hopper.lef
}
