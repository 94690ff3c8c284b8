# ===========================================================================
# eco_busy.tcl : frame_received term of the busy flag, routed
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/route_finish.tcl
source flow/common/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set db      [ord::get_db]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

# The flag's register takes the OR of its old input and frame_received, as
# the RTL of commit c6051d5 has it
set flag     [$block findInst {u_frame_control.stat_busy$_DFF_PP0_}]
set received [$block findNet u_front_end.frame_received]
if {$flag eq "NULL" || $received eq "NULL"} { error "the database has no busy flag register or no frame_received net" }
set flag_input [[$flag findITerm D] getNet]
if {[$block findInst eco_busy_received] ne "NULL"} { error "the database already holds the change" }

# The change must route as cleanly as the database it starts from
set drc_category [$block findMarkerCategory eco_final]
if {$drc_category eq "NULL"} { set drc_category [$block findMarkerCategory route_final] }
if {$drc_category eq "NULL"} { error "the routed database holds no router check" }
set drc_before     [$drc_category getMarkerCount]
set antenna_before [check_antennas -report_file $reports/eco_busy_antennas_before.txt]

set fill_removed [remove_fill $block]
global_route -start_incremental -allow_congestion

set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_2] eco_busy_received]
set gate_output [odb::dbNet_create $block eco_busy_flag_next]
[$flag findITerm D] disconnect
[$flag findITerm D] connect $gate_output
[$gate findITerm A] connect $flag_input
[$gate findITerm B] connect $received
[$gate findITerm X] connect $gate_output
$gate setLocation {*}[$flag getLocation]
$gate setPlacementStatus PLACED
connect_supplies $block

place_only $block [list eco_busy_received] 0

foreach net [list $flag_input $received] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
route_pass $reports/eco_busy_drc_first.rpt

# ---------------------------------------------------------------------------
# Fill and route
# ---------------------------------------------------------------------------

place_fill $block
check_keep_out $block
connect_supplies $block
route_pass $reports/eco_busy_drc_fill.rpt
set antenna_count [check_antennas -report_file $reports/eco_busy_antennas.txt]
if {$antenna_count > $antenna_before} {
    repair_antennas $diode_cell
    check_placement -verbose
    route_pass $reports/eco_busy_drc_antenna.rpt
    set antenna_count [check_antennas -report_file $reports/eco_busy_antennas.txt]
}
drt::check_drc -output_file $reports/eco_busy_drc.rpt -marker_name eco_final

set drc_count [[$block findMarkerCategory eco_final] getMarkerCount]
set unrouted  [unrouted_nets $block]

set summary [open $reports/eco_busy_summary.txt w]
puts $summary [format "%-28s %s" "Cell added" "eco_busy_received (or2_2) at [$gate getLocation]"]
puts $summary [format "%-28s %s" "Flag input net" [$flag_input getName]]
puts $summary [format "%-28s %10d" "Decaps and fill replaced" $fill_removed]
puts $summary [format "%-28s %10d before %6d after" "Router DRC violations" $drc_before $drc_count]
puts $summary [format "%-28s %10d before %6d after" "Antenna violations" $antenna_before $antenna_count]
puts $summary [format "%-28s %10d" "Unrouted nets" [llength $unrouted]]
close $summary

if {$drc_count > $drc_before || $antenna_count > $antenna_before || [llength $unrouted]} {
    error "the change did not route as cleanly as its database: $drc_count router violations, $antenna_count antenna violations, [llength $unrouted] unrouted nets"
}

source flow/common/save.tcl
