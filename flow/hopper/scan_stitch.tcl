# Scan stitching by location
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 7_1_spares

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# clock port of a flop, through buffers, inverters and clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$flop getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$flop getName] passes through $master"
    }
  }
  error "clock of [$flop getName] is deeper than 32 cells"
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}

# The flops of a domain are ordered in a snake over vertical stripes, west to
# east, and the order is cut into that domain's chains. A chain inverts at
# every SDFH, which the shift test allows for.
proc snake_order {flops} {
  global scan_stripe unit
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {int($x / ($scan_stripe * $unit))}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $x $flop]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted { lindex $entry 3 }
}

# The RTL ties each scan output low until stitching. The port is taken off
# its net, and tie cells and buffers that then drive nothing are removed.
proc free_output {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        error "[$port getName] is driven by $master, not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain 0
set report [open $build/reports/8_scan_chains.txt w]
dict for {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [snake_order [dict get $domains $clock]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # A chain may not end on the first stage of a synchronizer.
    if {[string match $scan_sync_stage [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $input
    }
    foreach flop $members {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $input
      set input [[$flop findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    free_output $port
    $port connect $input
    puts $report "chain $chain clock $clock flops [llength $members] from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
  dict unset domains $clock
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
close $report

# This is the last stage that continuous integration runs.
check_macros
check_supplies
check_constrained
save_stage 8_scan_stitch
write_verilog $build/8_scan_stitch.v
