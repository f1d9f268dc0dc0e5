# Top floorplan

source $flow_dir/tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [design_areas] standard_cell_area macro_area

# Read the partition sizes from their abstracts
set slice_master [[ord::get_db] findMaster psc_slice]
set switch_master [[ord::get_db] findMaster psc_switch]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]
set switch_w [expr {[$switch_master getWidth] / double($dbu)}]
set switch_h [expr {[$switch_master getHeight] / double($dbu)}]

# Size the die around two rows of slices and the band between them, leave
# a margin of at least die_margin_least, and stretch the die to 1.5 to 1.
# Partition origins sit on a grid that keeps their pins on the top's M4 and
# M5 tracks, mirrored or not, and the partitions are centred in the die.
set grid_x 0.432
set grid_y 2.16
# The channels start 1 um under the limit, because each partition may move
# by up to 0.432 um to put its pins on tracks.
set channel_x [expr {floor(($partition_channel - 1.0) / $grid_x) * $grid_x}]
set channel_y [expr {floor(($partition_channel - 1.0) / 0.048) * 0.048}]
set inner_w [expr {2 * $slice_w + $channel_x}]
set inner_h [expr {2 * $slice_h + 2 * $channel_y + $switch_h}]
set die_w [expr {$inner_w + 2 * $die_margin_least}]
set die_h [expr {$inner_h + 2 * $die_margin_least}]
if {$die_w > $die_aspect * $die_h} {
  set die_h [round_up [expr {$die_w / $die_aspect}] 0.27]
} else {
  set die_h [round_up $die_h 0.27]
}
set die_w [round_up [expr {$die_aspect * $die_h}] 0.108]
set margin_x [expr {floor(($die_w - $inner_w) / 2 / $grid_x) * $grid_x}]
set margin_y [expr {floor(($die_h - $inner_h) / 2 / $grid_y) * $grid_y}]
set core_area [expr {($die_w - 0.216) * $die_h}]
puts [format "floorplan: die %.3f x %.3f um, %.4f to 1, partitions from %.3f, %.3f um" \
  $die_w $die_h [expr {$die_w / $die_h}] $margin_x $margin_y]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0.108 0 [expr {$die_w - 0.108}] $die_h] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices in the corners, each with its bank row on the die edge
# and its stream pins on the west or east edge, then the switch core in the
# middle of the band, across from the slices' facing pins
set south_y $margin_y
set north_y [expr {$margin_y + $slice_h + 2 * $channel_y + $switch_h}]
set west_x $margin_x
set east_x [expr {$margin_x + $slice_w + $channel_x}]
set switch_x [expr {$west_x + $slice_w + $channel_x / 2 - $switch_w / 2}]
set switch_y [expr {$south_y + $slice_h + $channel_y}]
foreach {name master x y orientation} [list \
    u_slice0 $slice_master $west_x $north_y R0 \
    u_slice2 $slice_master $east_x $north_y MY \
    u_slice1 $slice_master $west_x $south_y MX \
    u_slice3 $slice_master $east_x $south_y R180 \
    u_switch $switch_master $switch_x $switch_y R0] {
  lassign [on_track_origin $master $orientation $x $y] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.3f, %.3f um, %s" $name $x $y $orientation]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
