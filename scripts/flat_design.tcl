# Flat design for the own timing checks: the top netlist with every hopper netlist, linked from Liberty

set_thread_count $::env(THREADS)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(CORNERS)
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

# A check prints one line and ends with exit code 1 when it fails.
proc verdict {check text passed} {
  puts "$check: $text [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} {
    exit 1
  }
}

# The SPEF of one level at one corner: the first candidate that exists, with
# CORNER replaced by the corner's name.
proc find_spef {candidates corner} {
  foreach candidate $candidates {
    set path [string map [list CORNER $corner] $candidate]
    if {[file isfile $path]} {
      return $path
    }
  }
  return ""
}

# inputs
set spef {}
set missing {}
foreach file [list $::env(TOP_NETLIST) $::env(HOPPER_NETLIST)] {
  if {![file isfile $file]} {
    lappend missing "no netlist $file"
  }
}
foreach level {TOP HOPPER} {
  set absent {}
  foreach corner $corners {
    set path [find_spef $::env(${level}_SPEF) $corner]
    if {$path eq ""} {
      lappend absent $corner
    }
    dict set spef $level $corner $path
  }
  if {[llength $absent]} {
    lappend missing "no [string tolower $level] SPEF at [join $absent {, }] (looked for [join $::env(${level}_SPEF) {, }])"
  }
}

# libraries of every corner, all threshold voltages, and the macros' typical views
proc read_libraries {} {
  global corners nldm macro_names
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty {*}$option $nldm/asap7sc7p5t_$name
      }
    }
    foreach macro $macro_names {
      read_liberty {*}$option $nldm/$macro.lib
    }
  }
}

# Links the design afresh, which drops constraints and parasitics, and reads
# every level's SPEF: the top's as it is, the hopper's once for each instance.
proc link_flat {} {
  global corners spef
  link_design bhs_top
  set hoppers [get_cells -filter "ref_name == bhs_hopper" *]
  if {[llength $hoppers] != 8} {
    error "found [llength $hoppers] hopper instances, not 8"
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$option [dict get $spef TOP $corner]
    foreach hopper $hoppers {
      read_spef {*}$option -path [get_full_name $hopper] [dict get $spef HOPPER $corner]
    }
  }
  return $hoppers
}

# Port budgets count from the mean clock arrival of the registers, and the
# top's sign-off, which sees each hopper as a block, takes that mean over the
# top's own registers. The hoppers' flops are hidden from all_registers while
# the SDC is read, so the flat session picks the same reference pin. Returns
# the mean arrival and the reference pin of each clock named.
proc read_top_sdc {file hoppers {clocks {}}} {
  set ::flat_hoppers [lmap hopper $hoppers { string cat [get_full_name $hopper] / }]
  set ::flat_hidden 0
  rename ::all_registers ::all_die_registers
  proc ::all_registers {args} {
    set kept {}
    foreach pin [::all_die_registers {*}$args] {
      set name [get_full_name $pin]
      set inside 0
      foreach prefix $::flat_hoppers {
        if {[string equal -length [string length $prefix] $prefix $name]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr ::flat_hidden
      } else {
        lappend kept $pin
      }
    }
    return $kept
  }
  set failed [catch {
    read_sdc $file
    set means {}
    foreach clock $clocks {
      set pin [lindex [at_mean_arrival $clock] end]
      dict set means $clock [list [mean_clock_arrival $clock] [get_full_name $pin]]
    }
  } message options]
  rename ::all_registers {}
  rename ::all_die_registers ::all_registers
  if {$failed} {
    return -options $options $message
  }
  if {$::flat_hidden == 0} {
    error "no hopper flop was left out of the mean clock arrival while $file was read"
  }
  return $means
}

# Drivers without parasitics, from the timer's annotation report. A driver
# whose net reaches no other pin (an unread SRAM output bit, an adder's spare
# carry) has nothing to annotate. Returns the loaded ones and the count of the
# others, and fails on a line it can't read.
proc unannotated_drivers {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set total ""
  set partial ""
  set loaded {}
  set idle 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $name -> total]} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "annotation report: can't read the line '$name'"
    }
    set others [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] - 1}]
    if {$others > 0} {
      lappend loaded [get_full_name $pin]
    } else {
      incr idle
    }
  }
  if {$total eq "" || $partial eq ""} {
    error "annotation report: no count of unannotated drivers in $file"
  }
  if {$total != [llength $loaded] + $idle} {
    error "annotation report: $total unannotated drivers counted, [expr {[llength $loaded] + $idle}] listed"
  }
  return [list $loaded $idle $partial]
}

# The SRAMs have typical views only, so they get the hopper's 10% derate,
# which the top's SDC has no macro to name.
proc derate_macros {} {
  global macro_names
  set cells [get_lib_cells [lmap macro $macro_names { string cat */ $macro }]]
  set_timing_derate -cell_delay -early 0.90 $cells
  set_timing_derate -cell_delay -late 1.10 $cells
}
