# ===========================================================================
# routed_repair.tcl : the layout tool's repair of a routed database
# ===========================================================================

# The tool's own rebalancing of the routed tree (repair_clock_tree) was
# tried on R82 and undone by its judge: skew and hold came out worse
repair_routed_timing -rounds 4 -more_rounds -hold_margin $hold_margin \
    -route_args   [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] \
    -extract_args [list -ext_model_file $::env(RCX_MAX)]
