# Port slice pins

# Place the stream pins on the west edge beside the street, one to an M4
# track from the top of the street down, since the street is just tall
# enough for them
set stream_ports [lsort -dictionary [lmap port [get_ports {ingress* egress*}] {get_full_name $port}]]
set track [expr {int(($core_height - $bank_height - $row_halo_y - 0.012) / 0.048)}]
foreach port $stream_ports {
  if {$track < 1} {
    error "floorplan: the street has no M4 track left for $port"
  }
  place_pin -pin_name $port -layer M4 -location [list 0.042 [expr {0.012 + $track * 0.048}]] -force_to_die_boundary
  incr track -1
}
puts "floorplan: [llength $stream_ports] stream pins on the west edge"

# Send the ports to the switch core out on the stretch of the south edge
# that faces it, port 0 on its west half and port 1 on its east half. Each
# bus holds port 0 in its low half, so the bit number tells the port.
# Control and status from and to the top's own logic take the rest of the edge.
array unset bus_width
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    set bus_width($bus) [expr {[info exists bus_width($bus)] ? max($bus_width($bus), $bit + 1) : $bit + 1}]
  }
}
set port_ports {{} {}}
set control_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $stream_ports $name] >= 0 || $name in {VDD VSS}} {
    continue
  }
  set to_switch 0
  foreach pattern $switch_port_patterns {
    if {[string match $pattern $name]} {
      set to_switch 1
    }
  }
  if {$to_switch && [regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set half [expr {$bit >= $bus_width($bus) / 2}]
    lset port_ports $half [concat [lindex $port_ports $half] [list $port]]
  } else {
    lappend control_ports $port
  }
}
set facing_middle [expr {($slice_facing_switch + $core_width) / 2}]
set_io_pin_constraint -pin_names [lindex $port_ports 0] -region bottom:$slice_facing_switch-$facing_middle
set_io_pin_constraint -pin_names [lindex $port_ports 1] -region bottom:$facing_middle-$core_width
set_io_pin_constraint -pin_names $control_ports -region bottom:0-[expr {$slice_facing_switch - 1}]
