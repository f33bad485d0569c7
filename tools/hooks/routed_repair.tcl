# The layout tool repairs, routes again and extracts in rounds, and takes a
# round back when it loses.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
