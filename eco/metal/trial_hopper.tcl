# Trial edit: a spare buffer of the register cluster goes into the D input of a
# nearby register block flop, the one of the ten nearest with the most setup
# slack. The function does not change.
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_registers_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "trial: the register cluster has no spare buffer"
}
set buffer [$spare getName]
lassign [$spare getLocation] spare_x spare_y

set candidates {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $inst]
}
estimate_parasitics -placement
set best ""
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 9] {
  lassign $candidate distance flop
  set slack [get_property [get_pins [$flop getName]/D] slack_max]
  if {$best eq "" || $slack > $best_slack} {
    set best $flop
    set best_slack $slack
    set best_distance $distance
  }
}
set flop [$best getName]
set data [[[$best findITerm D] getNet] getName]
puts [format "trial: %s into %s/D (net %s, %.1f ps of setup slack, %.1f um away)" \
  $buffer $flop $data $best_slack [expr {$best_distance / 1000.0}]]

metal_connect $buffer/A $data
metal_connect $flop/D spare_trial_buffered
metal_connect $buffer/Y spare_trial_buffered
