# Switch core pins

source $flow_dir/facing_pins.tcl

# Place each facing pin where the slice's pin lands: u_slice0 and u_slice1
# face the west edge, u_slice2 and u_slice3 the east edge. The north slices
# stand unmirrored in height and the south ones mirrored, so a south slice's
# pins come in the reverse order. Slice n holds the n-th quarter of each bus.
set buses [facing_buses [get_ports *] 4]
set facing_ports {}
foreach {name layer y} [facing_plan $buses] {
  regexp {^(.+)\[(\d+)\]$} $name -> bus bit
  set width [dict get $buses $bus]
  foreach slice {0 1 2 3} {
    set x [expr {$slice < 2 ? 0 : $core_width}]
    set at [expr {$slice % 2 == 0 ? $switch_north_slice_y + $y : $switch_south_slice_y - $y}]
    set port "$bus\[[expr {$slice * $width + $bit}]\]"
    edge_pin $port $layer $x $at
    lappend facing_ports $port
  }
}
puts "floorplan: [llength $facing_ports] facing pins on the west and east edges"
edge_keepout $endcap_width $pin_keepout 0 $core_height
edge_keepout [expr {$core_width - $pin_keepout}] [expr {$core_width - $endcap_width}] 0 $core_height

# Bring clock, reset, scan and test controls in on the west edge below the
# field of u_slice1's facing pins, on M4 like the facing pins, so that the
# top's wires from its own logic under the switch core come up the channel
# and enter each pin straight, clear of the switch core's own wiring. On the
# south edge they were vertical M5 pins, and the top's wires that reached
# them from M6 shorted to that wiring.
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $facing_ports && $name ni {VDD VSS}} {
    lappend other_ports $port
  }
}
set control_top [expr {$switch_south_slice_y - $facing_field_bottom - $facing_field_height - 1.0}]
set_io_pin_constraint -pin_names $other_ports -region left:[format %.3f 0.5]-[format %.3f $control_top]
puts "floorplan: [llength $other_ports] control pins on the west edge, y 0.5 to [format %.2f $control_top] um"
