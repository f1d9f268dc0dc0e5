# Port slice floorplan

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

# Size the slice. Its width is set for a die of 1.5 to 1, and the banks' pin
# channels take what the bank row and the two memory columns leave. Its
# height is the bank row over a street for the east-west wires, or more where
# the utilization target asks for it.
set site_width 0.054
set column_width [round_up [expr {$link_width + $column_channel}] [expr {2 * $site_width}]]
set pair_pitch [expr {floor(($slice_width - 2 * $column_width) / 4 / (2 * $site_width)) * 2 * $site_width}]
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

# Stack each port's descriptor and link RAMs at its own end of the slice,
# just above the street, with their pins facing a channel beside the bank row.
# Port 0's stack stands at the west end, port 1's at the east end, so that
# each port's memories face its own banks and logic. The link RAM goes at the
# bottom, next to the street, because its read address closes a loop through
# the writer and the grants in the street within one cycle.
foreach port {0 1} {
  set stack [list [lindex $links $port] [lindex $descriptors [expr {2 * $port}]] [lindex $descriptors [expr {2 * $port + 1}]]]
  set y [round_up [expr {$street_height + $macro_gap}] 2.16]
  foreach memory $stack {
    set master [[$block findInst $memory] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$port == 0} {
      place_macro -macro_name $memory -location [list [expr {$link_width - $width}] $y] -orientation MY -exact
    } else {
      place_macro -macro_name $memory -location [list [expr {$core_width - $link_width}] $y] -orientation R0 -exact
    }
    set y [round_up [expr {$y + $height + $macro_gap}] 2.16]
  }
  if {$y > $core_height} {
    error "floorplan: the memory stack of port $port reaches $y um, above the slice"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
