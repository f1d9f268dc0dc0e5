# Layout picture

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(PARTITION_LEFS)]} {
  foreach view $::env(PARTITION_LEFS) {
    read_lef $view
  }
}
read_def $::env(DEF)
puts "picture: drawing $::env(DEF)"

# Show cells, memories and pins, and leave the wires out
foreach {control value} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
  Instances/Physical/* false Misc/Instances/Names false
} {
  gui::set_display_controls $control visible $value
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $width [file normalize $::env(PICTURE)]
puts "picture: wrote $::env(PICTURE)"
exit
