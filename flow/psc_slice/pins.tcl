# Port slice pins

source $flow_dir/facing_pins.tcl

set street_top [expr {$core_height - $bank_height - $macro_gap}]
if {$facing_field_bottom + $facing_field_height + $control_field_height > $street_top} {
  error "floorplan: a street of $street_top um leaves no room for the facing pins and the controls"
}

# Place the stream pins on the west edge across the street, ingress above
# egress, and port 0 above port 1, since port 0's banks stand at the west end
set stream_ports {}
foreach group {egress1 ingress1 egress0 ingress0} {
  lappend stream_ports {*}[lsort -dictionary [lmap port [get_ports "${group}_*"] {get_full_name $port}]]
}
set slots [edge_slots $facing_field_bottom [expr {$street_top - 0.5}]]
set step [expr {double([llength $slots]) / [llength $stream_ports]}]
foreach name $stream_ports index [lsearch -all $stream_ports *] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  edge_pin $name $layer 0 $y
}
puts "floorplan: [llength $stream_ports] stream pins on the west edge"
edge_keepout $endcap_width $pin_keepout 0 $street_top

# Place the pins that face the switch core on the east edge, by the rule
# that the switch core follows too
set facing_ports {}
foreach {name layer y} [facing_plan [facing_buses [get_ports *] 1]] {
  edge_pin $name $layer $core_width $y
  lappend facing_ports $name
}
puts "floorplan: [llength $facing_ports] facing pins on the east edge"

# Bring the clock, reset, scan, tick and status pins to the east edge above
# the facing field, toward the top's own logic
set control_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $stream_ports && $name ni $facing_ports && $name ni {VDD VSS}} {
    lappend control_ports $name
  }
}
set control_bottom [expr {$facing_field_bottom + $facing_field_height + 0.5}]
set slots [edge_slots $control_bottom [expr {$control_bottom + $control_field_height}]]
set step [expr {double([llength $slots]) / [llength $control_ports]}]
foreach name [lsort -dictionary $control_ports] index [lsearch -all $control_ports *] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  edge_pin $name $layer $core_width $y
}
puts "floorplan: [llength $control_ports] control pins on the east edge"
edge_keepout [expr {$core_width - $pin_keepout}] [expr {$core_width - $endcap_width}] 0 $street_top
