# Top routing settings

# Routing
set route_adjustments {M2 0.3 M3-M7 0.15}
set top_routing_layer M7
set route_iterations 30
# The top's wires crowd at the switch core's corners and its route does not
# close in this pass, so the detailed route stops after 8 minutes.
set route_seconds 480

# Timing ECO on the extracted routes
set eco_hold_margin 5

# Ports that the functional constraints hold at 0, freed for the timing
# ECO's slew repair
set eco_constant_ports {scan_en test_mode}
