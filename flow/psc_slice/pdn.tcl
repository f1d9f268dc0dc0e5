# Port slice power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 under the rows and straps on M5 over cells and
# memories alike. The M5 straps are the slice's supply pins, which the top
# joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Tie the memories' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $row_halo_x $row_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Drop the rails' pins at the die edge
keep_supply_pins_on $grid_top_layer
