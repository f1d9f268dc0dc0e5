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

# Size the die around the two slice columns and the middle column, leave a
# margin of at least die_margin_least, and stretch the die to 1.5 to 1. The
# switch core's height places it across from the slices' facing pins, and
# each partition origin keeps its pins on the top's tracks: a north slice on
# a multiple of 2.16 um in height, and the switch core, whose south pins are
# vertical, on a multiple of 0.432 um across.
set grid_x 0.432
set inner_w [expr {2 * $slice_w + 2 * $switch_channel_x + $switch_w}]
set inner_h [expr {2 * $slice_h + $column_channel_y}]
set die_w [round_up [expr {$inner_w + 2 * $die_margin_least}] $grid_x]
set die_h [round_up [expr {$inner_h + 2 * $die_margin_least}] 2.16]
if {$die_w > $die_aspect * $die_h} {
  set die_h [round_up [expr {$die_w / $die_aspect}] 2.16]
}
set die_w [round_up [expr {$die_aspect * $die_h}] $grid_x]
set core_area [expr {($die_w - 0.216) * $die_h}]

# Centre the columns, the north slices on the 2.16 um grid
set west_x [expr {floor(($die_w - $inner_w) / 2 / $grid_x) * $grid_x}]
set north_y [expr {round(($die_h + $column_channel_y) / 2 / 2.16) * 2.16}]
set south_y [expr {$north_y - $column_channel_y - $slice_h}]
set switch_x [round_up [expr {$west_x + $slice_w + $switch_channel_x}] $grid_x]
set east_x [expr {$switch_x + $switch_w + ($switch_x - $west_x - $slice_w)}]
set switch_y [expr {$north_y - $switch_north_slice_y}]
puts [format "floorplan: die %.3f x %.3f um, %.4f to 1, %.0f um2" \
  $die_w $die_h [expr {$die_w / $die_h}] [expr {$die_w * $die_h}]]
if {$south_y < $die_margin_least || $east_x + $slice_w > $die_w - $die_margin_least} {
  error "floorplan: the partitions do not fit the die"
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0.108 0 [expr {$die_w - 0.108}] $die_h] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices in two columns, each with its bank row on the die's north
# or south edge, and the switch core between them
foreach {name master x y orientation} [list \
    u_slice0 $slice_master $west_x $north_y R0 \
    u_slice1 $slice_master $west_x $south_y MX \
    u_slice2 $slice_master $east_x $north_y MY \
    u_slice3 $slice_master $east_x $south_y R180 \
    u_switch $switch_master $switch_x $switch_y R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lassign [on_track_origin $master $orientation $x $y] track_x track_y
  if {abs($track_x - $x) > 1e-6 || abs($track_y - $y) > 1e-6} {
    error "floorplan: $name at $x, $y um has pins off the tracks"
  }
  puts [format "floorplan: %s at %.3f, %.3f um, %s" $name $x $y $orientation]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the top's cells out of the channels between the slices and the
# switch core, which carry the straight wires between their pins. The
# blockages are soft, because the end caps of the rows there lie under them.
foreach {left right} [list [expr {$west_x + $slice_w}] $switch_x [expr {$switch_x + $switch_w}] $east_x] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($switch_y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($switch_y + $switch_h) * $dbu)}]]
  $blockage setSoft
}
