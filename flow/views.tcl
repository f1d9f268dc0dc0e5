# Partition views for the top

# Run once per corner, with that corner alone in CORNERS: with several corners
# loaded, every view takes the slow corner's clock-to-output and hides hold at
# the top.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
if {[llength $corners] != 1} {
  error "views: give exactly one corner, not '$corners'"
}
set corner [lindex $corners 0]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
file mkdir $build/views

# Read the layout and its constraints without their driving cells, because
# the model would count a port's driver into every arc from that port
set ::writing_views 1
set ::clock_tree_built [expr {![regexp {^[23]_} $stage]}]
read_db $build/$stage.odb
set source [open $constraints]
set undriven [open $build/views/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
read_sdc $build/views/$level.$corner.sdc
load_rc

# Take the wires from the placement until the partition is routed, and from
# the final stage's extraction once it is. A routed design with faults has no
# extraction, and its views then rest on placement estimates.
if {![regexp {^[23]_} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[regexp {^6_} $stage] && [file exists $build/6_final.spef]} {
  read_spef $build/6_final.spef
} else {
  if {[regexp {^6_} $stage]} {
    puts "views: $level has no extraction, the views take placement estimates"
  }
  estimate_parasitics -placement
}

# Write the timing model of this corner
puts "views: timing model of $level at $corner from $stage"
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/views/$level.$corner.lib

# Write the abstract once, since it is the same at every corner
if {![file exists $build/views/$level.lef] || [file mtime $build/views/$level.lef] < [file mtime $build/$stage.odb]} {
  puts "views: abstract of $level from $stage"
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
