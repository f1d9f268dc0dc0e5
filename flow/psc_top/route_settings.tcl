# Top routing settings

# Routing
set route_adjustments {M2 0.3 M3-M7 0.15}
set top_routing_layer M7
set route_iterations 30
set route_seconds 1800

# Timing ECO on the extracted routes
set eco_hold_margin 5
