# Switch core settings

# Floorplan
set utilization_target 0.22
set row_halo_x 1.0
set row_halo_y 1.08
set tap_distance 25
set pin_keepout 0.648
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set grid_top_layer M6
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.3
set top_strap_width 0.288
set top_strap_pitch 5.4
set top_strap_offset 1.0

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.60
set scan_chains {0 core_clk 1 core_clk}
