# Signal pins moved to the shapes frozen with release 1.1
#
# The pin planner spreads each group of pins within its span by the netlist's
# connections, so a new netlist would move pins that the chip has already
# routed to. After the plan has run, every signal pin takes its frozen shape
# from the table, and a port that the table lacks, or a name that the design
# lacks, stops the stage.
proc apply_frozen_pins {file} {
  source $file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]

  set shapes {}
  foreach {name layer rect} $frozen_pins {
    dict lappend shapes $name $layer $rect
  }
  set moved 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $shapes $name]} {
      error "frozen pins: port $name has no frozen shape"
    }
    set before [lmap pin [$term getBPins] {
      lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    set after {}
    foreach {layer rect} [dict get $shapes $name] {
      set box [lmap value $rect { expr {round($value * $unit)} }]
      odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
      lappend after [list $layer {*}$box]
    }
    $pin setPlacementStatus PLACED
    if {$before ne [list $after]} {
      incr moved
    }
    dict unset shapes $name
  }
  if {[dict size $shapes]} {
    error "frozen pins: no port named [dict keys $shapes]"
  }
  puts "frozen pins: [llength [$block getBTerms]] ports, $moved moved from the planner's places"
}
