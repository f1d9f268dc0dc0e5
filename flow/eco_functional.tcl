# Functional ECO of the class-to-rank tables

set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

# Read the base revision's final database
set base_database $::env(BASE)
puts "eco_functional: reading $base_database"
read_db $base_database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Time the base on its own extraction, where it has one
set base_spef [file rootname $base_database].spef
if {[file exists $base_spef]} {
  read_spef $base_spef
  puts [format "eco_functional: base, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Rank of each class in the ECO revision, and the tie cell that each rank bit needs
set ranks {0 0 0 0 0 0 1 2}
set tie_master(0) TIELOx1_ASAP7_75t_R
set tie_master(1) TIEHIx1_ASAP7_75t_R
set tie_pin(TIELOx1_ASAP7_75t_R) L
set tie_pin(TIEHIx1_ASAP7_75t_R) H

# Find the ties of every table, eight classes of three rank bits
set tables [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_rank_[ab])\.u_tie_class([0-7])_bit([0-2])$} [$inst getName] -> table class bit]} {
    dict lappend tables $table [list $inst $class $bit]
  }
}
if {[dict size $tables] == 0} {
  error "eco_functional: no class-to-rank table in $base_database"
}
dict for {table ties} $tables {
  if {[llength $ties] != 24} {
    error "eco_functional: table $table has [llength $ties] tie cells, not 24"
  }
}
puts "eco_functional: [dict size $tables] class-to-rank tables"

# Replace each tie whose rank bit changes by the other kind, in the same
# place and on the same net
global_route -start_incremental
set swapped 0
dict for {table ties} $tables {
  foreach tie $ties {
    lassign $tie inst class bit
    set wanted $tie_master([expr {([lindex $ranks $class] >> $bit) & 1}])
    set old_master [[$inst getMaster] getName]
    if {$old_master eq $wanted} {
      continue
    }

    # Note the cell's place and net before it goes
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set net [[$inst findITerm $tie_pin($old_master)] getNet]
    if {$net eq "NULL"} {
      error "eco_functional: $name drives no net"
    }

    # Put the other tie in its place. The table's cells and nets may be held
    # against repair, and the hold is lifted only for the swap.
    set held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $wanted] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    [$inst findITerm $tie_pin($wanted)] connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch $net_held

    # Drop the net's wires, which end on the old cell's pin
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr swapped
  }
}
global_connect
puts "eco_functional: $swapped tie cells swapped"

# Hold the rest of the design as it was
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco_functional: $cells_before cells before the ECO and $cells_after after"
}
check_placement

# Route the changed nets. The router also works again on every violation
# that the base has left, so on a base that is not clean it rewires far more
# than these nets.
global_route -end_incremental -congestion_report_file $build/reports/eco_functional_congestion.rpt
puts "eco_functional: detailed route of the changed nets"
# The changed nets route within minutes. A base that the route left with
# violations would keep the router at them for the whole of the routing
# stage's time, so the ECO's route is bounded more tightly.
detailed_route -output_drc $build/reports/eco_functional_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -droute_time_limit [expr {min($route_seconds, 900)}] -verbose 1
source $flow_dir/reroute.tcl
reroute_reported_nets $build/reports/eco_functional_drc.rpt $build/reports/eco_functional_drc.rpt 3

# Save the ECO revision before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and report timing at both corners. Routes with faults are
# extracted too, their shorted and open nets as drawn, as in the final stage.
define_process_corner -ext_model_index 0 X
file delete -force $build/6_final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco_functional: the routes have faults, extracted with their shorted and open nets as drawn: $message"
  source $project/tools/layout_hooks.tcl
  extract_routes_with_faults $platform/rcx_patterns.rules
}
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $build/reports/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $build/reports/final_hold.txt
set markers 0
if {[file exists $build/reports/eco_functional_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $build/reports/eco_functional_drc.rpt]]]]
}
puts [format "eco_functional: done, %d violations left, setup WNS %.1f ps, hold WNS %.1f ps" \
  $markers [worst_slack -max] [worst_slack -min]]
