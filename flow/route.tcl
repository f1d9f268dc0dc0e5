# Routing stage

set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

# Read the clock tree stage and time against its tree
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep routing capacity back on the lower layers, where pin access and the
# rails take tracks that the global router does not see
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally and save the guides with the database
puts "route: global route"
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
write_db $build/5_1_grt.odb

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
puts "route: setup and hold repair on the global routes"
repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}]
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
detailed_placement
check_placement
global_connect

# Bring the routes up to date with the repaired cells
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 > $build/reports/grt_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 > $build/reports/grt_hold.txt
puts [format "route: global route done, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $build/5_2_grt.odb

# Route in detail, bounded so that a route that cannot close still ends
puts "route: detailed route"
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -droute_time_limit $route_seconds -verbose 1

# Save the stage, then extract for the timing ECO
write_db $build/5_route.odb
file delete -force $build/5_route.spef
define_process_corner -ext_model_index 0 X
# Routes with shorts or opens are extracted with the faulty nets as drawn,
# so that the timing ECO still sees every other net's wires
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: the routes have faults, extracted with their shorted and open nets as drawn: $message"
  source $project/tools/layout_hooks.tcl
  extract_routes_with_faults $platform/rcx_patterns.rules
}
write_spef $build/5_route.spef
read_spef $build/5_route.spef
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $build/reports/route_drc.rpt]]]]
}
puts [format "route: done, %d violations left, setup WNS %.1f ps, hold WNS %.1f ps" $markers [worst_slack -max] [worst_slack -min]]
