# Global route trial of a placed level

# Route the placed database globally, without the clock tree, to judge a
# floorplan: overflow, congestion by layer and region, and setup.
set flow_dir [file normalize [file dirname [info script]]/../flow]
set stage_corners ss
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/route_settings.tcl
set trial [expr {[info exists ::env(TRIAL)] ? $::env(TRIAL) : "$build/trial"}]
file mkdir $trial

# Read the placement
read_db $build/3_place.odb
read_sdc $constraints
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally and report
puts "trial: global route"
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $trial/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} > $trial/setup.txt
report_checks -path_delay max -corner ss -group_path_count 300 -format end > $trial/setup_ends.txt
puts [format "trial: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
write_db $trial/global_route.odb
