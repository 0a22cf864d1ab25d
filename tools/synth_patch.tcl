# gatesyn script: a metal-only patch mapped onto the spare cells' functions alone

set out $::env(PATCH_OUT)
file mkdir $out
set_thread_count 1

# The spares are RVT cells of a few functions, so every other cell is barred.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
set spares [split $::env(PATCH_CELLS)]
set barred {}
foreach cell [get_lib_cells *] {
  set name [lindex [split [get_full_name $cell] /] end]
  if {[lsearch -exact $spares $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize -goal area -effort high
report_cell_usage -flat > $out/patch_cells.txt
write_netlist $out/patch_mapped.v
