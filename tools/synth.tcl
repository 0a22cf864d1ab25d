# gatesyn script: one partition at SS with LVT, RVT and SLVT mixed

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The SRAM views come last, because the first file sets the time unit (ps).
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_libs $nldm/$macro.lib
}
# timing views of hardened partitions, such as the hopper's for the top
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  lappend macro_libs {*}$::env(SYNTH_EXTRA_LIBS)
}
read_liberty {*}$cell_libs {*}$macro_libs

# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), since the
# flow swaps them after the floorplan. Scan flops and clock gates appear only
# where the swap or the RTL puts them, and weak xp cells crowd the M2 pins.
# SYNTH_WEAK_CELLS = 1, where a revision sets it, frees the xp cells.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
}
if {![info exists ::env(SYNTH_WEAK_CELLS)] || $::env(SYNTH_WEAK_CELLS) ne "1"} {
  lappend dont_use *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# registers as written, so the RTL and equivalence checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTH_EFFORT and SYNTH_TRIES, where a revision sets them, are gatesyn's
# effort (low, medium, high, max) and the number of seeded builds it keeps the
# best of; without them the defaults (medium, one build) make the base revision.
set options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend options -effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_TRIES)] && $::env(SYNTH_TRIES) ne ""} {
  lappend options -tries $::env(SYNTH_TRIES)
}
synthesize {*}$options -stages $out/stages

# reports
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_netlist $out/synth.v
