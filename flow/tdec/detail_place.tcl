# ===========================================================================
# detail_place.tcl : repair, legal placement and placement reports
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/paths.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The scan enable and reset trees of the stitch stage keep every buffer.
# Setup repair otherwise removes some of them, since the scan enable is held
# at 0 in the functional mode and no timed path holds them, and a tree net
# then drives every sink of the buffers removed below it. Their nets stay
# open to repair.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(scan_en_tree|reset_tree_[0-9]+)_buffer_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr tree_buffers
    }
}
if {!$tree_buffers} { error "the stitch stage left no tree buffer" }
puts "Tree buffers kept from repair: $tree_buffers"

# Every port meets one buffer of its own, ahead of the logic
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The paths as synthesis and placement left them show what the RTL could
# shorten, before timing repair hides it
set unrepaired_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
write_worst_paths $::env(FLOW_REPORTS)/place_worst_paths_unrepaired.txt 15

repair_timing -setup -repair_tns 100

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

# conb_1 beside some cells breaks a poly rule of the kit, so it gets a site of
# room on each side
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/tdec/report_place.tcl
