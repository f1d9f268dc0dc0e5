# Switch core pins

set block [ord::get_db_block]

# Place each facing pin where the pin plan puts it, on the north edge for
# slices 0 and 2 and on the south edge for slices 1 and 3. The plan keeps the
# order in which these pins first faced the slices' pins, with which the
# switch core routed with no violation. The slices now spread their pins
# along their south edges, and the top carries the wires across. An order
# taken bit by bit left 21,992 violations (run record "Slice street and pins").
set plan [open $flow_dir/$level/pin_plan.tsv]
set facing_ports {}
array unset facing
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x edge
  if {[get_ports -quiet $name] eq ""} {
    error "floorplan: the pin plan names $name, which the switch core does not have"
  }
  set y [expr {$edge eq "north" ? $core_height - 0.042 : 0.042}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend facing_ports $name
  set facing($name) 1
}
close $plan
puts "floorplan: [llength $facing_ports] pins placed from the pin plan"

# Bring clock, reset, scan and test controls in on the west edge, from the
# top's logic at the band's end
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![info exists facing($name)] && $name ni {VDD VSS}} {
    lappend other_ports $port
  }
}
set_io_pin_constraint -pin_names $other_ports -region left:*
