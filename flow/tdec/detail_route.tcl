# ===========================================================================
# detail_route.tcl : detailed route, antennas, fill and supplies
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/route_finish.tcl
source flow/common/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# The database carries the guides as antenna repair left them. The guide
# file was written before that repair and is therefore not read.
set guides 0
foreach net [$block getNets] { incr guides [llength [$net getGuides]] }
if {$guides == 0} { error "[$::env(FLOW_INPUT_DB)] holds no route guides" }
puts "Route guides in the database: $guides"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

route_pass $reports/route_drc_first.rpt

# ---------------------------------------------------------------------------
# Antenna rounds
# ---------------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left 1 -right 1
set antenna_history [route_antenna_rounds $reports route]

# ---------------------------------------------------------------------------
# Filler cells and supplies
# ---------------------------------------------------------------------------

place_fill $block
check_keep_out $block
connect_supplies $block

# ---------------------------------------------------------------------------
# Route after fill
# ---------------------------------------------------------------------------

# Decaps placed after routing can break spacing to the wires already laid,
# so the router goes over the filled rows once more
route_pass $reports/route_drc_fill.rpt
drt::check_drc -output_file $reports/route_drc.rpt -marker_name route_final

source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set drc_count [[$block findMarkerCategory route_final] getMarkerCount]
set antenna_count [check_antennas -report_file $reports/route_antennas.txt]
set unrouted [unrouted_nets $block]

set summary [open $reports/route_summary.txt w]
puts $summary [format "%-28s %10d" "Router DRC violations" $drc_count]
puts $summary [format "%-28s %10d" "Antenna violations" $antenna_count]
puts $summary [format "%-28s %10d" "Unrouted nets" [llength $unrouted]]
puts $summary [format "%-28s %10s" "Antenna rounds" [join $antenna_history /]]
puts $summary [format "%-28s %10d" "Decap cells" [count_masters $block $decap_cells]]
puts $summary [format "%-28s %10d" "Fill cells" [count_masters $block $fill_cells]]
foreach name [lrange $unrouted 0 19] {
    puts $summary "unrouted $name"
}
close $summary
