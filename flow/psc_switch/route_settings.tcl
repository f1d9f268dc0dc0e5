# Switch core routing settings

# Routing
set route_adjustments {M2 0.3 M3-M6 0.15}
set top_routing_layer M6
set route_iterations 30
set route_seconds 2400

# Timing ECO on the extracted routes
set eco_hold_margin 5
