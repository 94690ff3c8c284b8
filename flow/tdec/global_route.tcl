# ===========================================================================
# global_route.tcl : global route, antenna repair and congestion
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/paths.tcl
source flow/common/clock_report.tcl
source flow/common/corners.tcl

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# Layer adjustments
# ---------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt \
    -guide_file $::env(FLOW_OUTPUT).guide

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The margin keeps the diodes ahead of the ratios that detailed routes reach
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt

source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
write_slack_summary $reports/groute_slack.txt {slow fast}
write_clock_report  $reports/groute_clocks.txt {core_clk hclk} {slow fast}
write_worst_paths   $reports/groute_worst_paths.txt 15
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/groute_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/groute_hold_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/groute_hold_paths_slow.txt
