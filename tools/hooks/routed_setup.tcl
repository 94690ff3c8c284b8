# ===========================================================================
# routed_setup.tcl : the layout tool's setup repair on a routed database
# ===========================================================================

# Setup by sizing, buffer removal and pin swaps only, then hold, with no
# limit repair: the final revision's engine region is so full that rounds
# which added buffers for setup there did not route (R98, R101), and the
# limits are sized by the ECO script itself. Without -all_gains the tool
# made no round on R109's first trial, its setup being too far from met.
repair_routed_timing -rounds 4 -skip_design -all_gains \
    -repair_args  [list -sequence {size unbuffer swap}] \
    -route_args   [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] \
    -extract_args [list -ext_model_file $::env(RCX_MAX)]
