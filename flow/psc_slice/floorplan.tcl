# Port slice floorplan

source $flow_dir/tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [design_areas] standard_cell_area macro_area

# Find the memories by master, ordered by port and index in their names
proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set numbers [regexp -all -inline {\d+} [$inst getName]]
      lappend found [list "[join [lmap n $numbers {format %04d $n}] .] [$inst getName]" [$inst getName]]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}
set banks [memories_of fakeram_256x128]
set links [memories_of fakeregfile_64x64]
set descriptors [memories_of fakeregfile_32x46]
if {[llength $banks] != 8 || [llength $links] != 2 || [llength $descriptors] != 4} {
  error "floorplan: expected 8 banks, 2 link and 4 descriptor RAMs, found [llength $banks], [llength $links], [llength $descriptors]"
}

# Read the memory sizes from their masters
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set link_master [[ord::get_db] findMaster fakeregfile_64x64]
set descriptor_master [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set descriptor_width [expr {[$descriptor_master getWidth] / double($dbu)}]
set descriptor_height [expr {[$descriptor_master getHeight] / double($dbu)}]

# Size the slice. Its width is set for a die of 1.5 to 1, and the bank row
# spans all of it, since the link and descriptor RAMs stand in the street.
# Its height is the bank row over a street for the east-west wires, or more
# where the utilization target asks for it.
set site_width 0.054
set column_width 0.0
set pair_pitch [expr {floor($slice_width / 4 / (2 * $site_width)) * 2 * $site_width}]
set bank_channel [expr {$pair_pitch - 2 * $bank_width}]
if {$bank_channel < $bank_channel_least} {
  error "floorplan: a slice $slice_width um wide leaves bank channels of $bank_channel um"
}
set core_width [expr {4 * $pair_pitch + 2 * $column_width}]
puts [format "floorplan: width %.3f um, bank channels %.3f um" $core_width $bank_channel]
set height_for_street [expr {$bank_height + $street_height}]
set height_for_target [expr {($macro_area + $standard_cell_area / $utilization_target) / $core_width}]
set core_height [expr {max([round_up $height_for_street 2.16], round($height_for_target / 2.16) * 2.16)}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $standard_cell_area $macro_area]
puts [format "floorplan: height %.2f um for the street, %.2f um for %.0f%%, taken %.2f um" \
  $height_for_street $height_for_target [expr {100 * $utilization_target}] $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the banks upright in mirrored pairs along the north edge, pins facing
# the channel inside each pair. Port 0 takes pairs 0 and 1, port 1 pairs 2 and 3.
set row_bottom [expr {$core_height - $bank_height}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set pair_x [expr {$column_width + ($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $bank -location [list $pair_x $row_bottom] -orientation MY -exact
  } else {
    place_macro -macro_name $bank -location [list [expr {$pair_x + $pair_pitch - $bank_width}] $row_bottom] -orientation R0 -exact
  }
}

# Stand each port's link and descriptor RAMs in the street at its own end of
# the slice, under the end of the bank row, and leave the bank row the whole
# width. The two descriptor RAMs stand one above the other at the slice's
# edge and the link RAM beside them, their pins facing a channel between
# them that opens to the street below the link RAM. Port 0's memories stand
# at the west end, port 1's at the east end.
set row_pair 0.54
set memory_top [expr {$core_height - $bank_height - 2 * $macro_gap}]
set link_x [round_up [expr {$descriptor_width + $column_channel}] [expr {2 * $site_width}]]
foreach port {0 1} {
  set y [expr {floor(($memory_top - $descriptor_height) / $row_pair) * $row_pair}]
  foreach memory [list [lindex $descriptors [expr {2 * $port}]] [lindex $descriptors [expr {2 * $port + 1}]]] {
    if {$y < 0} {
      error "floorplan: the descriptor RAMs of port $port reach below the street"
    }
    if {$port == 0} {
      place_macro -macro_name $memory -location [list 0 $y] -orientation MY -exact
    } else {
      place_macro -macro_name $memory -location [list [expr {$core_width - $descriptor_width}] $y] -orientation R0 -exact
    }
    set y [expr {floor(($y - $macro_gap - $descriptor_height) / $row_pair) * $row_pair}]
  }
  set y [expr {floor(($memory_top - $link_height) / $row_pair) * $row_pair}]
  if {$port == 0} {
    place_macro -macro_name [lindex $links $port] -location [list $link_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [lindex $links $port] -location [list [expr {$core_width - $link_x - $link_width}] $y] -orientation MY -exact
  }
}
# Move each memory to the nearest origin that puts its pins on the tracks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] stands in $orientation"
  }
  set box [$inst getBBox]
  lassign [on_track_origin $master $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
