# Trial edit: bit 0 of the revision byte moves from its high tie cell to its
# low one, so ID reads 0x42485300.
set block [ord::get_db_block]
set high [$block findInst {u_top_regs.u_revision.gen_bit\[0\].u_high}]
set low [$block findInst {u_top_regs.u_revision.gen_bit\[0\].u_low}]
if {$high eq "NULL" || $low eq "NULL"} {
  error "trial: the tie cells of revision bit 0 are missing"
}
set read [[$high findITerm H] getNet]
set open [[$low findITerm L] getNet]
if {$read eq "NULL" || [llength [$read getITerms]] < 2 || ($open ne "NULL" && [llength [$open getITerms]] > 1)} {
  error "trial: revision bit 0 does not read its high tie cell alone"
}
set name [$read getName]
# The two cells swap nets: the low cell takes the read net, and the high cell
# takes the low cell's open stub, so that neither tie cell is left without a
# net and a later revision moves the bit back by the same swap.
if {$open ne "NULL"} {
  set stub [$open getName]
  metal_connect [$low getName]/L $name
  metal_connect [$high getName]/H $stub
} else {
  metal_disconnect [$high getName]/H
  metal_connect [$low getName]/L $name
}
