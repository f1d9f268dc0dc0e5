# Hand-off views of a level

# Run once per corner, with that corner alone in CORNERS, because with
# several corners loaded the fast model takes the slow corner's
# clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
if {[llength $corners] != 1} {
  error "handoff: give exactly one corner, not '$corners'"
}
set corner [lindex $corners 0]
set views $::env(VIEWS)
file mkdir $views

# Stop if the level has no extraction. A routed design with faults has none,
# and its views would rest on placement estimates.
set parasitics $build/6_final.spef
if {![file exists $parasitics] || [file size $parasitics] == 0} {
  error "handoff: $level has no extraction ($parasitics)"
}

# Read the final layout
puts "handoff: reading $build/6_final.odb"
set ::writing_views 1
set ::clock_tree_built 1
read_db $build/6_final.odb

# Read the constraints without their driving cells, because the model would
# count a port's driver into every arc from that port
set source [open $constraints]
set undriven [open $views/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $undriven $line
  }
}
close $source
close $undriven
read_sdc $views/$level.$corner.sdc

# Time the routed clocks on the extracted wires
load_rc
set_propagated_clock [all_clocks]
read_spef $parasitics
puts [format "handoff: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $level $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model of this corner
puts "handoff: timing model of $level at $corner"
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# Write the abstract in the first session only, since every corner gives the same
if {![file exists $views/$level.lef]} {
  puts "handoff: abstract of $level"
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
