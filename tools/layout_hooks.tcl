# Layout hooks: the router's own options that the scripts in flow/ call by
# the names of these procedures

# Extract routes that have shorts or opens, with the faulty nets as drawn.
# The router's extraction refuses such routes unless it is told to keep the
# result despite its connection faults.
proc extract_routes_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
