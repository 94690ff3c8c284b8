# ===========================================================================
# eco_hold.tcl : delay cells at the last hold misses of a routed database
# ===========================================================================

# The layout ECO's setup repair may leave a few hold ends short, where its
# hold repair moved too many cells in the final revision's engine region
# (R109f). This stage puts one delay cell before the data pin of each end
# whose hold slack under the sign-off aim is under its corner's floor and
# whose setup slack at slow leaves room for it,
# routes the changed nets, and fails unless the result routes as cleanly as
# its input.

source flow/tdec/config.tcl
source flow/common/route_finish.tcl
source flow/common/corners.tcl
source flow/common/cell_changes.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/signoff_aim.tcl]} {
    source $::env(FLOW_HOOKS)/signoff_aim.tcl
}
source flow/common/extraction.tcl

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The aim read R109c's worst hold end at ff 0.068 ns below sign-off
# (-0.078 against -0.010 ns at dec_ready to slot_valid[3]); ends under the
# floor of a corner get a delay cell, where setup keeps setup_room at slow
set hold_floors {slow -0.040 fast -0.040}
set setup_room   0.500
set delay_cell   sky130_fd_sc_hd__dlygate4sd1_1

set drc_category [$block findMarkerCategory eco_final]
if {$drc_category eq "NULL"} { error "the database holds no router check of an ECO stage (eco_final)" }
set drc_before     [$drc_category getMarkerCount]
set antenna_before [check_antennas -report_file $reports/eco_hold_antennas_before.txt]

load_parasitics $::env(FLOW_OUTPUT)_before

# Hold ends under the floor of either corner, with their slacks
set ends {}
foreach {corner floor} $hold_floors {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        if {[lsearch -exact -index 0 $ends $name] >= 0} continue
        lappend ends [list $name [get_property $path slack] $corner]
    }
}

set summary [open $reports/eco_hold_summary.txt w]
if {![llength $ends]} {
    puts $summary "No hold end under the floors ($hold_floors): the database is written unchanged"
    close $summary
    source flow/common/save.tcl
    exit
}
set fill_removed [remove_fill $block]
set cells_before [cell_snapshot $block]
global_route -start_incremental -allow_congestion
set padded {}
foreach end $ends {
    lassign $end pin_name slack corner
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup eq "" || $setup < $setup_room} {
        puts $summary [format "%-70s hold %7.3f at %s, setup %7s: left, no setup room" $pin_name $slack $corner $setup]
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold -net_name eco_hold_net
    lappend padded $pin_name
    puts $summary [format "%-70s hold %7.3f at %s, setup %7.3f: delay cell" $pin_name $slack $corner $setup]
}

set changes [compare_snapshots $cells_before [cell_snapshot $block]]
place_only $block [dict get $changes added] 0
set changes [compare_snapshots $cells_before [cell_snapshot $block]]
set destroyed [destroy_wires $block [dict get $changes nets]]
global_route -end_incremental -allow_congestion
route_pass $reports/eco_hold_drc_first.rpt

place_fill $block
check_keep_out $block
connect_supplies $block
route_pass $reports/eco_hold_drc_fill.rpt
set antenna_history [route_antenna_rounds $reports eco_hold]
set antenna_count [check_antennas -report_file $reports/eco_hold_antennas.txt]
drt::check_drc -output_file $reports/eco_hold_drc.rpt -marker_name eco_final
set drc_count [[$block findMarkerCategory eco_final] getMarkerCount]
set unrouted  [unrouted_nets $block]

load_parasitics $::env(FLOW_OUTPUT)_after
puts $summary ""
puts $summary [format "%-36s %d of %d ends under the floors (%s)" "Delay cells" [llength $padded] [llength $ends] $hold_floors]
puts $summary [format "%-36s %d" "Wires taken out" $destroyed]
puts $summary [format "%-36s %d before, %d after" "Router violations" $drc_before $drc_count]
puts $summary [format "%-36s %d before, %d after" "Antenna violations" $antenna_before $antenna_count]
puts $summary [format "%-36s %d" "Unrouted nets" [llength $unrouted]]
foreach corner {slow fast} {
    puts $summary [format "%-36s %.3f ns, %.3f ns" "Setup, hold WNS $corner" [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $summary

if {$drc_count > $drc_before || $antenna_count > $antenna_before || [llength $unrouted]} {
    error "the change did not route as cleanly as its database: $drc_count router violations, $antenna_count antenna violations, [llength $unrouted] unrouted nets"
}

source flow/common/save.tcl
