# Placement stage

# Place and repair at the slow corner alone. Hold waits for the clock tree,
# and loading the fast corner here moved the slice's results by over 100 ps.
set flow_dir [file dirname [file normalize [info script]]]
set stage_corners ss
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl

# Read the floorplan and its constraints
read_db $build/2_floorplan.odb
read_sdc $constraints
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place roughly by wire length alone, which is all the chain order needs
puts "place: first placement for the scan order"
global_placement -skip_nesterov_place

# Stitch the chains and place again, now for timing and from scratch
source $flow_dir/scan_stitch.tcl
puts "place: timing-driven placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup with ideal clocks, then slew and load again, since timing
# repair may leave weak cells on long wires. Legalize last.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
improve_placement
check_placement

# Save the stage
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# Report timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
set corner [lindex $corners 0]
report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay max -corner $corner -group_path_count 500 -format end > $build/reports/place_setup_ends.txt
report_design_area

# Count cells by threshold for the SLVT share, taps left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && ![string match "TAPCELL*" [[$inst getMaster] getName]]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
lassign [design_areas] standard_cell_area macro_area
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]

set report [open $build/reports/place.txt w]
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f $setup_tns]"
puts $report "cells $total"
puts $report "cell_area_um2 [format %.1f $standard_cell_area]"
puts $report "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]"
puts $report "lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $total}]]"
close $report
puts [format "place: done, WNS %.1f ps, TNS %.1f ps, %d cells, %.1f%% SLVT" \
  $setup_wns $setup_tns $total [expr {100.0 * [dict get $counts SL] / $total}]]
