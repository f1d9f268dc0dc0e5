# Top pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place each slice's stream pins on its die edge, within the slice's height.
# The slice has them on its north or south edge, so the top's wires run over
# the slice on M6 and turn there. A pin closer to the die edge takes a track
# closer to the slice's pin edge, so that the wires do not cross. Global
# port p is local port p mod 2 of slice p div 2, on the west edge for slices
# 0 and 1 and on the east edge for slices 2 and 3.
set track_offset 0.012
set track_pitch 0.048
set stream_pins 0
foreach slice_index {0 1 2 3} {
  set slice [$block findInst "u_slice$slice_index"]
  set slice_box [$slice getBBox]
  set edge [expr {$slice_index < 2 ? "west" : "east"}]
  set entries {}
  set pin_y_sum 0.0
  foreach port [get_ports {ingress* egress*}] {
    set port [get_full_name $port]
    regexp {^(ingress|egress)(\d)(_.*)$} $port -> direction global rest
    if {$global / 2 != $slice_index} {
      continue
    }
    set iterm [$slice findITerm "$direction[expr {$global % 2}]$rest"]
    if {$iterm eq "NULL"} {
      error "pins: $port has no pin on [$slice getName]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set reach [expr {$edge eq "west" ? $x : $die_w - $x}]
    lappend entries [list $port $reach]
    set pin_y_sum [expr {$pin_y_sum + $y}]
  }
  set slice_low [expr {[$slice_box yMin] / double($dbu)}]
  set slice_high [expr {[$slice_box yMax] / double($dbu)}]
  if {$pin_y_sum / [llength $entries] > ($slice_low + $slice_high) / 2} {
    set track [expr {int(floor(($slice_high - 1.0 - $track_offset) / $track_pitch))}]
    set step -2
  } else {
    set track [expr {int(ceil(($slice_low + 1.0 - $track_offset) / $track_pitch))}]
    set step 2
  }
  set x [expr {$edge eq "west" ? 0.042 : $die_w - 0.042}]
  foreach entry [lsort -real -index 1 $entries] {
    place_pin -pin_name [lindex $entry 0] -layer M4 -location [list $x [expr {$track_offset + $track * $track_pitch}]] -force_to_die_boundary
    incr track $step
    incr stream_pins
  }
}
puts "floorplan: $stream_pins stream pins on the die edges beside their slices"

# Bring the APB, clocks, resets and test controls in on the south edge,
# through the channel between u_slice1 and u_slice3
set middle [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [get_ports {apb_* *_clk *_rst_n scan_en test_mode}] \
  -region bottom:[expr {$middle - $south_pin_reach}]-[expr {$middle + $south_pin_reach}]

# Start and end the scan chains beside the band, on the side of the
# partition or logic that holds them. Chains 4 to 7 run through u_slice2 and
# u_slice3, all others on the west side.
set band_bottom [expr {$south_y + $slice_h}]
set band_top [expr {$north_y}]
set east_chains {}
set west_chains {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  if {$chain >= 4 && $chain <= 7} {
    lappend east_chains $port
  } else {
    lappend west_chains $port
  }
}
set_io_pin_constraint -pin_names $west_chains -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_chains -region right:$band_bottom-$band_top
