# Port slice settings

# Floorplan
set utilization_target 0.56
# The bank channels are widened until the slices fill the width of the
# 1.5:1 die that their height sets
set bank_channel 18.5
set bank_pairs {{0 2} {1 3}}
set small_memory_margin 0.3
set macro_gap 1.08
set small_memory_gap 5.0
# Band free of cells over each link RAM, its height and side margin, and
# the strip beside its pins, in um
set link_memory_band {3.24 4.0 2.0}
set fan_in_depth 8
set fan_out_depth 0
set row_halo_x 1.0
set row_halo_y 1.08
set tap_distance 25
set pin_keepout 0.648
set pin_layer_horizontal M4
set pin_layer_vertical M5
set control_field_height 2.0
set street_headroom 4.7

# Power grid
set grid_top_layer M5
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.3

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Placement
set place_density 0.60
set scan_chains {0 core_clk 1 core_clk}
