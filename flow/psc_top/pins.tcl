# Top pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place each stream pin on the die edge level with its slice's pin. Global
# port p is local port p mod 2 of slice p div 2, whose pins face the west
# edge for slices 0 and 1 and the east edge for slices 2 and 3.
set track_offset 0.012
set track_pitch 0.048
array unset taken
set stream_pins 0
foreach port [lsort -dictionary [lmap port [get_ports {ingress* egress*}] {get_full_name $port}]] {
  regexp {^(ingress|egress)(\d)(_.*)$} $port -> direction global rest
  set slice [$block findInst "u_slice[expr {$global / 2}]"]
  set iterm [$slice findITerm "$direction[expr {$global % 2}]$rest"]
  if {$iterm eq "NULL"} {
    error "pins: $port has no pin on [$slice getName]"
  }
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {$global < 4 ? "west" : "east"}]
  set track [expr {round(($y - $track_offset) / $track_pitch)}]
  for {set step 0} {[info exists taken($edge,$track)]} {incr step} {
    set track [expr {$track + ($step % 2 == 0 ? $step + 1 : -$step - 1)}]
  }
  set taken($edge,$track) 1
  set x [expr {$edge eq "west" ? 0.042 : $die_w - 0.042}]
  place_pin -pin_name $port -layer M4 -location [list $x [expr {$track_offset + $track * $track_pitch}]] -force_to_die_boundary
  incr stream_pins
}
puts "floorplan: $stream_pins stream pins level with the slices' pins"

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
