# Port slice settings

# Floorplan
set utilization_target 0.56
set bank_channel_least 12.0
set street_height 32.0
set column_channel 8.0
set macro_gap 1.08
set row_halo_x 1.0
set row_halo_y 1.08
set tap_distance 25
set pin_layer_horizontal M4
# Pins on the north and south edges use M5 alone, because a copy mirrored
# east to west keeps them on the top's tracks only with a single layer.
set pin_layer_vertical M5
set port_strip_least 2.7
set port_strip_density 0.5
set stream_strip_density 0.35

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
