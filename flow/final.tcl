# Final stage

set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

# Read the routed design
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Route again in this fresh session the nets at the timing ECO's last
# violations. The same reroute at the end of the ECO's own session left
# more violations than it found.
source $flow_dir/$level/route_settings.tcl
source $flow_dir/reroute.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $build/reports/final_drc.rpt
reroute_reported_nets $build/reports/eco_drc.rpt $build/reports/final_drc.rpt 3

# Fill the rows. Plain fillers only, because decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# Save the database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and report timing at both corners. Routes with faults are
# extracted too, their shorted and open nets as drawn, so that the views
# and the hand-off rest on the drawn wires; the log says so.
define_process_corner -ext_model_index 0 X
file delete -force $build/6_final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "final: the routes have faults, extracted with their shorted and open nets as drawn: $message"
  source $project/tools/layout_hooks.tcl
  extract_routes_with_faults $platform/rcx_patterns.rules
}
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $build/reports/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_clock_skew > $build/reports/final_skew.txt
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]

# Count cells by threshold for the SLVT share, taps and fill left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
lassign [design_areas] standard_cell_area macro_area

set report [open $build/reports/final.txt w]
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f $hold_wns]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $report "cells $total"
puts $report "cell_area_um2 [format %.1f $standard_cell_area]"
puts $report "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]"
close $report
puts [format "final: done, setup WNS %.1f ps, hold WNS %.1f ps, %d cells" $setup_wns $hold_wns $total]
