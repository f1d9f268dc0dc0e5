# Top pins

source $flow_dir/facing_pins.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place each stream pin on the die edge straight across the edge margin from
# its slice's pin, on the same layer and track. Global port p is local port
# p mod 2 of slice p div 2, on the west edge for slices 0 and 1 and on the
# east edge for slices 2 and 3.
set stream_pins 0
foreach port [get_ports {ingress* egress*}] {
  set name [get_full_name $port]
  regexp {^(ingress|egress)(\d)(_.*)$} $name -> direction global rest
  set slice [$block findInst "u_slice[expr {$global / 2}]"]
  set mterm [[$slice getMaster] findMTerm "$direction[expr {$global % 2}]$rest"]
  if {$mterm eq "NULL"} {
    error "floorplan: $name has no pin on [$slice getName]"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set local_y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
  set box [$slice getBBox]
  if {[$slice getOrient] in {MX R180}} {
    set y [expr {([$box yMax] - $local_y) / $dbu}]
  } else {
    set y [expr {([$box yMin] + $local_y) / $dbu}]
  }
  set x [expr {$global < 4 ? 0 : $die_w}]
  edge_pin $name [[$shape getTechLayer] getName] $x $y
  incr stream_pins
}
puts "floorplan: $stream_pins stream pins on the die edges across from their slices"
edge_keepout [expr {0.108 + $endcap_width}] $pin_keepout 0 $die_h
edge_keepout [expr {$die_w - $pin_keepout}] [expr {$die_w - 0.108 - $endcap_width}] 0 $die_h

# Bring the APB, clocks, resets, scan and test controls in on the south
# edge, under the middle column that holds the top's own logic
set middle [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [get_ports {apb_* *_clk *_rst_n scan_*  test_mode}] \
  -region bottom:[expr {$middle - $south_pin_reach}]-[expr {$middle + $south_pin_reach}]
