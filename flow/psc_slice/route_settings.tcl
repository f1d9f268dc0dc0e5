# Port slice routing settings

# Routing
set route_adjustments {M2 0.3 M3-M5 0.15}
set top_routing_layer M5
set route_iterations 30
# Bound the detailed route, so that a route that cannot close still ends
set route_seconds 3600

# Timing ECO on the extracted routes
set eco_hold_margin 5

# Memory clock delays in the timing ECO: a buffer is added while it gains at
# least 12 ps of balance and the inputs have 30 ps of hold at FF before it
set memory_delay_buffer BUFx2_ASAP7_75t_L
set memory_delay_step 12.0
set memory_delay_most 3
set memory_delay_hold_keep 30.0
