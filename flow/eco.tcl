# Timing ECO on the routed design

set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

# Read the routed design and time it on extracted wires
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the wires' parasitics from the routing stage's extraction, since
# extracting here would drop the router's patches. Routes with shorts or
# opens are extracted there with the faulty nets as drawn.
if {![file exists $build/5_route.spef]} {
  puts "eco: skipped, the routing stage has no extraction because its routes have faults"
  write_db $build/5_eco.odb
  exit
}
read_spef $build/5_route.spef
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Buffer every port that timing repair has left without one. A port that
# meets logic directly loads or drives that logic with the outside's wire.
global_route -start_incremental
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set buffered 0
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set load [lindex $iterms 0]
    set buffered [expr {[llength $iterms] == 1 && [string match "BUF*" [[[$load getInst] getMaster] getName]]}]
  } else {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
  }
  if {$buffered || [llength $iterms] == 0} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "eco: $port_buffers ports buffered again"

# Repair slew on the test nets
# The functional constraints hold scan_en and test_mode at 0, and repair sees
# no slew on a constant net, while sign-off holds every net to its limits.
if {[info exists eco_constant_ports]} {
  unset_case_analysis [get_ports $eco_constant_ports]
  repair_design
  set_case_analysis 0 [get_ports $eco_constant_ports]
}

# Repair hold, then setup, on the extracted wires. Only the new and resized
# cells move, and their nets are routed again.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $eco_hold_margin
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -setup -setup_margin 0

# Delay the memory clocks that routing and repair left early
if {[info exists memory_delay_buffer]} {
  source $flow_dir/memory_balance.tcl
  delay_memory_clocks
}
detailed_placement
check_placement
global_connect
global_route -end_incremental
puts "eco: detailed route of the changed nets"
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -droute_time_limit $route_seconds -verbose 1

# Save the stage and report on fresh extraction
write_db $build/5_eco.odb
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: the routes have faults, extracted with their shorted and open nets as drawn: $message"
  source $project/tools/layout_hooks.tcl
  extract_routes_with_faults $platform/rcx_patterns.rules
}
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef
puts [format "eco: done, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
