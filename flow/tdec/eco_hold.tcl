# ===========================================================================
# eco_hold.tcl : delay cells at the last hold misses of a routed database
# ===========================================================================

# The setup repair of the limits stage may leave a few hold ends short,
# where its hold repair moved too many cells in the final revision's engine
# region (R109f). This stage puts one delay cell before the data pin of each
# end whose hold slack under the sign-off aim is under its corner's floor
# and whose setup slack at slow leaves room for it, and routes the changed
# nets. Its input is written first and stands as the stage's result where
# no end is short, or where the change does not route as cleanly as it.

source flow/tdec/config.tcl
source flow/common/route_finish.tcl
source flow/common/corners.tcl
source flow/common/cell_changes.tcl
source flow/common/antenna_pins.tcl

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

# Extraction drops the router's patches, so the input is written first
source flow/common/save.tcl

set drc_category [$block findMarkerCategory eco_final]
if {$drc_category eq "NULL"} { set drc_category [$block findMarkerCategory route_final] }
if {$drc_category eq "NULL"} { error "the routed database holds no router check" }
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
    exit
}
set pin_antenna_before [llength [open_antenna_check $block eco_hold_before]]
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
    # A tree buffer of the scan enable or a reset, kept from the placement
    # stage's repair (do-not-touch), may drive the end's net; the stage lifts
    # that for its own edit
    set kept {}
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} { lappend kept [$iterm getInst] }
    }
    foreach driver $kept { $driver setDoNotTouch 0 }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold -net_name eco_hold_net
    foreach driver $kept { $driver setDoNotTouch 1 }
    lappend padded $pin_name
    puts $summary [format "%-70s hold %7.3f at %s, setup %7.3f: delay cell" $pin_name $slack $corner $setup]
}

set changes [compare_snapshots $cells_before [cell_snapshot $block]]
place_only $block [dict get $changes added] 0
set changes [compare_snapshots $cells_before [cell_snapshot $block]]
set destroyed [destroy_wires $block [dict get $changes nets]]
global_route -end_incremental -allow_congestion
route_pass $reports/eco_hold_drc_first.rpt

# Diodes need free sites beside the wires, so the antenna rounds and the new
# routes of the nets that they leave come before the fill
set antenna_history [route_antenna_rounds $reports eco_hold]
set pin_antenna_history [pin_antenna_rounds $block $reports eco_hold]

# Where diodes did not mend a net, its wires are taken out and routed again
# from new guides, up to twice, as long as each try leaves fewer such nets
set antenna_tries {}
for {set try 1} {$try <= 3} {incr try} {
    set report_file $reports/eco_hold_antennas_reroute_$try.txt
    set count [check_antennas -report_file $report_file]
    lappend antenna_tries $count
    if {!$count || $try == 3 || ($try > 1 && $count >= [lindex $antenna_tries end-1])} break
    set antenna_nets {}
    set net_name ""
    set in [open $report_file r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set net_name [string map {\\ ""} $name] }
        if {$net_name ne "" && [string match *VIOLATED* $line] && [lsearch -exact $antenna_nets $net_name] < 0} {
            lappend antenna_nets $net_name
        }
    }
    close $in
    if {![llength $antenna_nets]} { error "antenna violations counted but no net read from $report_file" }
    global_route -start_incremental -allow_congestion
    destroy_wires $block $antenna_nets
    global_route -end_incremental -allow_congestion
    route_pass $reports/eco_hold_drc_antenna_reroute_$try.rpt
}

place_fill $block
check_keep_out $block
connect_supplies $block
route_pass $reports/eco_hold_drc_fill.rpt

set antenna_count [check_antennas -report_file $reports/eco_hold_antennas.txt]
set pin_antenna_count [llength [open_antenna_check $block eco_hold_after]]
drt::check_drc -output_file $reports/eco_hold_drc.rpt -marker_name eco_final
set drc_count [[$block findMarkerCategory eco_final] getMarkerCount]
set unrouted  [unrouted_nets $block]

load_parasitics $::env(FLOW_OUTPUT)_after
puts $summary ""
puts $summary [format "%-36s %d of %d ends under the floors (%s)" "Delay cells" [llength $padded] [llength $ends] $hold_floors]
puts $summary [format "%-36s %d" "Wires taken out" $destroyed]
puts $summary [format "%-36s %d before, %d after" "Router violations" $drc_before $drc_count]
puts $summary [format "%-36s %d before, %d after" "Antenna violations" $antenna_before $antenna_count]
puts $summary [format "%-36s %s" "Antenna nets before each reroute" [join $antenna_tries /]]
puts $summary [format "%-36s %d before, rounds %s, %d after" "Pins by OpenROAD's check" $pin_antenna_before [join $pin_antenna_history /] $pin_antenna_count]
puts $summary [format "%-36s %d" "Unrouted nets" [llength $unrouted]]
foreach corner {slow fast} {
    puts $summary [format "%-36s %.3f ns, %.3f ns" "Setup, hold WNS $corner" [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
if {$drc_count > $drc_before || $antenna_count > $antenna_before || $pin_antenna_count > $pin_antenna_before
    || [llength $unrouted]} {
    puts $summary "Rejected: the change did not route as cleanly as the input; the input is the stage's result"
    close $summary
    puts "Hold stage rejected, the input is the stage's result"
    exit
}
close $summary

source flow/common/save.tcl
