# ===========================================================================
# routed_setup.tcl : the layout tool's setup repair on a routed database
# ===========================================================================

# Sizing, buffer removal and pin swaps only, with no limit or hold repair:
# the final revision's engine region is so full that rounds which added
# buffers there did not route (R98, R101), and the limits are sized by the
# limits stage itself. Without -all_gains the tool made no round on R109a,
# its setup being too far from met; with hold repair as well (R109f) it
# added and moved about 1,100 cells and setup came out 0.4 ns worse.
repair_routed_timing -rounds 4 -skip_design -skip_hold -all_gains \
    -repair_args  [list -sequence {size unbuffer swap}] \
    -route_args   [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] \
    -extract_args [list -ext_model_file $::env(RCX_MAX)]
