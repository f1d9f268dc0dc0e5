# Floorplan stage

# Time the floorplan at the slow corner alone, since hold waits for the clock tree
set flow_dir [file dirname [file normalize [info script]]]
set stage_corners ss
source $flow_dir/common.tcl
source $flow_dir/arrangement.tcl
source $flow_dir/$level/settings.tcl

# Read the synthesized netlist and its constraints
puts "floorplan: reading $netlist"
read_verilog $netlist
link_design $level
read_sdc $constraints
load_rc

# Swap in scan flops first, because utilization is measured on the netlist with scan
source $flow_dir/scan_swap.tcl

# Size the die and place the macros of the level
source $flow_dir/$level/floorplan.tcl

# Place taps and end caps, leaving the halo around each macro free of rows
puts "floorplan: taps every $tap_distance um"
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# Build the power grid
source $flow_dir/$level/pdn.tcl

# Place the pins that the level sets itself, then the rest along their edges
source $flow_dir/$level/pins.tcl
puts "floorplan: placing pins"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Save the stage
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v

# Report the floorplan's figures
report_design_area
set utilization [expr {100.0 * $standard_cell_area / ($core_area - $macro_area)}]
set report [open $build/reports/floorplan.txt w]
puts $report "die_um [ord::get_die_area]"
puts $report "core_um [ord::get_core_area]"
puts $report "cell_area_um2 [format %.1f $standard_cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.1f $utilization]"
close $report
puts "floorplan: done, utilization [format %.1f $utilization]%"
