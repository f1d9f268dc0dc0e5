# Top settings

# Floorplan
set row_halo_x 1.0
set row_halo_y 1.08
set tap_distance 25
set pin_keepout 0.648
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_reach 30.0

# Power grid
set grid_top_layer M7
set rail_strap_width 0.12
set rail_strap_pitch 5.4
set rail_strap_offset 1.3
set mesh_width 0.544
set mesh_pitch 10.8
# Over each slice the top lays M6 straps of its own at a quarter of the mesh
# pitch, which carry the slice's 119.7 mW from the M7 mesh to its M5 straps
# (run record "The top's power grid")
set slice_m6_width 0.544
set slice_m6_pitch 2.7
set slice_m6_offset 0.5
set mesh_offset 2.0
set mesh_cut_pitch 0.078

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.50
set scan_chains {10 core_clk 11 apb_clk}

# Time the resets' removal at their synchronizers in the layout, as scan
# shift does (the functional constraints, section Resets)
set ::layout_times_reset_removal 1
