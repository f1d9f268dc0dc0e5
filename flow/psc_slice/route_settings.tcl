# Port slice routing settings

# Routing
set route_adjustments {M2 0.3 M3-M5 0.15}
set top_routing_layer M5
set route_iterations 30
# Bound the detailed route, so that a route that cannot close still ends
set route_seconds 3600

# Timing ECO on the extracted routes
set eco_hold_margin 5
