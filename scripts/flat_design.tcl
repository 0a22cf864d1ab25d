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

# The SRAMs have typical views only, so they get the hopper's 10% derate,
# which the top's SDC has no macro to name.
proc derate_macros {} {
  global macro_names
  set cells [get_lib_cells [lmap macro $macro_names { string cat */ $macro }]]
  set_timing_derate -cell_delay -early 0.90 $cells
  set_timing_derate -cell_delay -late 1.10 $cells
}
