# Hand-off SDC read with the hand-off's netlist, Liberty and SPEF alone, in a fresh session

set_thread_count $::env(THREADS)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set design $::env(DESIGN)
set corner [string toupper $::env(CORNER)]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set constraints $::env(SDC)
set check handoff-sdc-check
set name "$design [file tail $constraints]"

proc verdict {text passed} {
  puts "$::check: $::name: $text [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} {
    exit 1
  }
}

set missing {}
foreach file [list $netlist $spef $constraints {*}$::env(BLOCK_LIBS)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict "missing [join $missing {, }]" 0
}

# outside files and the environment
set handle [open $constraints]
set lines [split [read $handle] \n]
close $handle
set outside {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[\{])\s*(source|load|package|open|exec)\s} $line] || [regexp {::env\(|\$env\(|getenv} $line]} {
    lappend outside "line $number: [string trim $line]"
  }
}
foreach line [lrange $outside 0 4] {
  puts "$check  $name reads outside itself, $line"
}
if {[llength $outside]} {
  verdict "reads another file or the environment, see the lines above" 0
}

# kit and block views of the corner
foreach vt {LVT RVT SLVT} {
  foreach library [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Any message while the file is read fails it, because the timer only warns
# about a name that matches nothing and then drops the constraint.
utl::teeStringBegin
set failed [catch {read_sdc $constraints} message]
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
foreach warning [lrange $warnings 0 4] {
  puts "$check  $name $warning"
}
if {$failed} {
  verdict "stopped: [lindex [split $message \n] 0]" 0
}
if {[llength $warnings]} {
  verdict "[llength $warnings] messages while the constraints were read" 0
}

# clocks and constrained ports
set clocks [lmap clock [all_clocks] { get_name $clock }]
set absent {}
foreach clock $::env(CLOCKS) {
  if {$clock ni $clocks} {
    lappend absent $clock
  }
}
if {[llength $absent]} {
  verdict "no clock [join $absent {, }]" 0
}
# A port or endpoint that the timer lists is accepted only where a path-delay
# bound still times it, as on the asynchronous reset pins.
utl::teeStringBegin
check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -generated_clocks
set listed [split [utl::teeStringEnd] \n]
set kind ""
set unconstrained 0
foreach line $listed {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> object]} {
    puts "$check  $name can't read the line '$line'"
    incr unconstrained
    continue
  }
  set found [get_ports -quiet $object]
  if {![llength $found]} {
    set found [get_pins -quiet $object]
  }
  set slack [expr {[llength $found] == 1 ? [get_property $found slack_max] : "none"}]
  if {[regexp {(input|output) ports? missing|unconstrained endpoints?} $kind] && [string is double -strict $slack] \
        && abs($slack) < 1e9} {
    puts [format "$check  %s %s: %s, bounded by a path delay only, slack %.1f ps" $name $kind $object $slack]
  } else {
    puts "$check  $name $kind: $object"
    incr unconstrained
  }
}
if {$unconstrained} {
  verdict "$unconstrained unclocked registers or unconstrained ports or endpoints" 0
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "$check  %-10s %-24s %-2s clocks %s" $design [file tail $constraints] $corner [join $clocks {, }]]
verdict [format "worst setup %.1f ps, worst hold %.1f ps" $setup $hold] 1
