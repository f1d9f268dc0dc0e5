# Switch core floorplan

set block [ord::get_db_block]
lassign [design_areas] standard_cell_area macro_area

# Size the switch core. Its height spans the streets of both slices of a
# column, and its width follows from the utilization target.
set site_width 0.054
set core_height $switch_height
set core_width [expr {round($standard_cell_area / $utilization_target / $core_height / (2 * $site_width)) * 2 * $site_width}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um" $standard_cell_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
