# Top power grid

# Join every supply pin, the partitions' too, to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5 straps for the top's own rows, and an M6 and M7 mesh over
# the whole die. The M7 straps are the die's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M6 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $mesh_cut_pitch

# Lay M6 straps of both rails over each slice, at a quarter of the mesh's
# pitch, and tie the slice's M5 supply straps to them and them to the M7 mesh
define_pdn_grid -name slices -voltage_domains CORE -macro -cells psc_slice -halo [list $row_halo_x $row_halo_y]
add_pdn_stripe -grid slices -layer M6 -width $slice_m6_width -pitch $slice_m6_pitch -offset $slice_m6_offset
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $mesh_cut_pitch

# Tie the switch core's M6 supply straps to the M7 mesh that crosses them
define_pdn_grid -name switch -voltage_domains CORE -macro -cells psc_switch -halo [list $row_halo_x $row_halo_y]
add_pdn_connect -grid switch -layers {M6 M7} -cut_pitch $mesh_cut_pitch

pdngen

# Drop the rails' pins at the die edge
keep_supply_pins_on $grid_top_layer
