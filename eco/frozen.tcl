# Frozen floorplan of the hopper, written from the base revision's tap stage:
# outline, rows, tracks, pins, macros with their halos, the power grid and the
# taps. Every other cell and every signal net is removed, so the DEF holds only
# what both revisions share.
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 5_taps

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "frozen floorplan: $kept macros and taps, [llength [$block getBTerms]] pins"
write_def $::env(FROZEN_DEF)
