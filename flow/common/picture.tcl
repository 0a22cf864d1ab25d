# PNG of a placed or routed DEF, for reviews and the README
# usage: DEF_FILE=x.def PICTURE_FILE=/abs/x.png openroad -gui -exit flow/common/picture.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $unit} }]

# optional: nets to highlight, one name a line, and a window in um
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  set file [open $::env(HIGHLIGHT_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 0
  }
  close $file
}
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
set width 1200.0
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
puts "picture: area $area, [format %.3f $resolution] um a pixel"
save_image -resolution $resolution -area $area $::env(PICTURE_FILE)
