# ===========================================================================
# report_place.tcl : placed timing, worst paths and global route
# ===========================================================================

set reports $::env(FLOW_REPORTS)

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-24s %10.3f ns" "Setup WNS before repair" $unrepaired_wns]
puts $summary [format "%-24s %10.3f ns" "Setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.3f ns" "Setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10.3f ns" "Hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-24s %10.3f ns" "Hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $summary [format "%-24s %10d" "Cells, taps aside" $cells]
puts $summary [format "%-24s %10.0f um2" "Cell area" $cell_area]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

write_worst_paths $reports/place_worst_paths.txt 15

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# The layout tool's own routability forecast, where it has one
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/place_report.tcl]} {
    source $::env(FLOW_HOOKS)/place_report.tcl
}
close $summary
