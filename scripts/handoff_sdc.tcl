# Self-contained hand-off SDC of one level, mode and corner, written from the final layout

set_thread_count $::env(THREADS)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set design $::env(DESIGN)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set constraints $::env(SDC)
set output $::env(OUTPUT)
set check handoff-sdc

proc verdict {text passed} {
  puts "$::check: $text [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} {
    exit 1
  }
}

set missing {}
foreach file [list $layout $spef $constraints {*}$::env(BLOCK_LIBS)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict "$design $mode $corner: missing [join $missing {, }]" 0
}

# kit and block views of the corner
foreach vt {LVT RVT SLVT} {
  foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

read_db $layout
read_spef $spef

# The committed constraints resolve their port reference from the routed clock
# tree only once the tree is marked built.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $constraints} message]
set messages [utl::teeStringEnd]
if {$failed} {
  verdict "$design $mode $corner: $constraints stopped: [lindex [split $message \n] 0]" 0
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages warning]} {
  verdict "$design $mode $corner: $constraints: $warning" 0
}

# reference pins as resolved
set references {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    verdict "$design $mode $corner: clock $clock has no reference pin, so its tree is not propagated" 0
  }
  set pin [get_full_name [lindex $words [expr {$index + 1}]]]
  puts [format "$check  %-10s %-5s %-2s %-7s mean arrival %.1f ps, reference %s" $design $mode $corner $clock \
    [mean_clock_arrival $clock] $pin]
  lappend references $clock $pin
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "$check  %-10s %-5s %-2s committed constraints: worst setup %.1f ps, worst hold %.1f ps" \
  $design $mode $corner $setup $hold]

# Body as the timer writes it, after a header of our own
set raw $output.raw
write_sdc -digits 4 $raw
set handle [open $raw]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $raw
set start [lsearch -regexp $lines {^current_design }]
if {$start < 0} {
  verdict "$design $mode $corner: the written constraints have no current_design line" 0
}
set body [lrange $lines $start end]
if {[lsearch -regexp $body {^\s*(source|getenv)\M|::env|\$env}] >= 0} {
  verdict "$design $mode $corner: the written constraints still read an outside file or the environment" 0
}
set written [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $body \n]]]
set expected [lsort [lmap {clock pin} $references { string cat "-reference_pin \[get_pins \{" $pin "\}\]" }]]
if {$written ne $expected} {
  verdict "$design $mode $corner: the written reference pins ($written) are not those resolved ($expected)" 0
}

# The design-wide derates are spelled out by kind, as in the committed
# constraints, for timers whose default kind differs.
set lines {}
foreach line $body {
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
    lappend lines "set_timing_derate $side $factor -cell_delay" "set_timing_derate $side $factor -net_delay"
  } else {
    lappend lines $line
  }
}
set body $lines

set mode_names {func functional shift "scan shift"}
set corner_names {SS "SS (0.63 V, 100 C)" TT "TT (0.70 V, 25 C)" FF "FF (0.77 V, 0 C)"}
set handle [open $output w]
puts $handle "# $design, [dict get $mode_names $mode] mode, $::env(REVISION) revision, [dict get $corner_names $corner]"
puts $handle "#"
puts $handle "# Generated file, do not edit. Written by [info script] (make handoff-sdc) from the final"
puts $handle "# layout $layout with its parasitics $spef,"
puts $handle "# by reading $constraints at commit $::env(COMMIT)."
puts $handle "#"
puts $handle "# Every port delay counts from the propagated clock at the reference pin named, which is the"
puts $handle "# register nearest the layout's mean clock arrival at $corner:"
foreach {clock pin} $references {
  puts $handle "#   $clock: $pin"
}
puts $handle "# The file reads no other file. Time it with the netlist, Liberty and SPEF of this corner"
puts $handle "# from the same hand-off. Times are in ps and capacitances in fF."
puts $handle ""
puts $handle [join $body \n]
close $handle

verdict "$design $mode $corner: [llength $body] lines in $output" 1
