# ===========================================================================
# global_place.tcl : first global placement, before the chains exist
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/scan_cells.tcl
source flow/common/fanout_tree.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

# The reset and scan enable nets get trees of their own after this
# placement, so the placer's repair leaves them alone.
set block [ord::get_db_block]
foreach net [concat [reset_nets $block $tree_threshold] [$block findNet scan_en]] {
    $net setDoNotTouch 1
}

# Synchronizer stages stay joined by a bare wire, which repair would buffer
foreach inst [$block getInsts] {
    if {[is_first_stage $inst]} { [[$inst findITerm Q] getNet] setDoNotTouch 1 }
}

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swelling for routes may not pack any bin past the region limit
global_placement -density $place_density -overflow $place_overflow -timing_driven -routability_driven \
                 -routability_max_density $place_max_density

source flow/common/save.tcl
