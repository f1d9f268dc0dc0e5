# Port slice routing settings

# Routing
set route_adjustments {M2 0.3 M3-M5 0.15}
set top_routing_layer M5
set route_iterations 30
# The slice's global route overflows at 56% (run record "Floorplan in columns
# at global route"), so its detailed route stops after ten minutes.
set route_seconds 600

# Timing ECO on the extracted routes
set eco_hold_margin 5
