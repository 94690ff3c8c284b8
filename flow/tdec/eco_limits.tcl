# ===========================================================================
# eco_limits.tcl : limits and setup on the routed database of the ECO stage
# ===========================================================================

# A stage after the routed repair of eco.tcl:
#   1. the drivers of nets over a slew or capacitance limit at the slow
#      corner are sized up, or moved, or given a buffer, with the scan
#      inputs free, as sign-off reads them, and cells at the router's
#      violations beside the keep-out move out of its margin, and the wires
#      of the nets at those violations are routed anew;
#   2. where setup fails, the layout tool repairs it on the extracted routes
#      by sizing, buffer removal and pin swaps (hook routed_setup.tcl);
#   3. diodes, before the fill, where the changed routes break an antenna
#      rule by the layout tool's check or by OpenROAD's at SRAM inputs.
# Its input is written first and stands as the stage's result where nothing
# fails, or where the changes do not route as cleanly as the input.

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
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/signoff_aim.tcl]} {
    source $::env(FLOW_HOOKS)/signoff_aim.tcl
}
source flow/common/extraction.tcl

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Rounds of sizing for the limits, one size step a round
set limit_rounds     4

set summary_rows {}
proc note {label value} {
    lappend ::summary_rows $label $value
    puts [format "ECO: %-34s %s" $label $value]
}

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the input is written first
source flow/common/save.tcl

set drc_category [$block findMarkerCategory eco_final]
if {$drc_category eq "NULL"} { set drc_category [$block findMarkerCategory route_final] }
if {$drc_category eq "NULL"} { error "the routed database holds no router check" }
set drc_before     [$drc_category getMarkerCount]
set antenna_before [check_antennas -report_file $reports/eco_limits_antennas_before.txt]

# Nets at the router's violations, whose wires are taken out and routed anew
set violation_nets {}
foreach marker [$drc_category getAllMarkers] {
    foreach source [$marker getSources] {
        if {[catch {$source getSigType} type] || $type in {POWER GROUND}} continue
        if {[lsearch -exact $violation_nets [$source getName]] < 0} { lappend violation_nets [$source getName] }
    }
}

# Limits are read on the extraction of the routed input, on which sign-off
# reads them too, and scan inputs are free, as sign-off reads every net
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
set parasitics_before [load_parasitics $::env(FLOW_OUTPUT)_before]
note "Parasitics" $parasitics_before

# ---------------------------------------------------------------------------
# 1. Limits at the slow corner
# ---------------------------------------------------------------------------

# Pins over a limit at a corner, from the timer's report, with their values
proc limit_pins {kind corner} {
    with_output_to_variable text {report_check_types -$kind -violators -scenes $corner -digits 3}
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin limit value]} {
            dict set pins $pin $value
        }
    }
    if {[regexp -all -line {\(VIOLATED\)\s*$} $text] < [dict size $pins]} { error "$kind at $corner: unparsed rows" }
    return $pins
}

# The driver of a pin's net: {inst INST NET} for a kit cell, {port PORT NET}
# for an input port, or {} for an SRAM or a net without one driver
proc driver_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { set pin [get_ports -quiet $pin_name] }
    if {![llength $pin]} { return {} }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set db_net [sta::sta_to_db_net $net]
    set drivers {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list inst [$iterm getInst] $db_net] }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port $bterm $db_net] }
    }
    if {[llength $drivers] != 1} { return {} }
    set driver [lindex $drivers 0]
    if {[lindex $driver 0] eq "inst" && [[[lindex $driver 1] getMaster] isBlock]} { return {} }
    return $driver
}

# The next larger size of a kit cell that the flow may use, or ""
proc next_size {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $master_name -> stem size]} { return "" }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp "^[string map {[ \\[ ] \\]} $stem]_(\[0-9\]+)\$" [$master getName] -> other]} continue
            if {$other <= $size || ($best ne "" && $other >= $best_size)} continue
            set barred 0
            foreach pattern $::flow_dont_use {
                if {[string match $pattern [$master getName]]} { set barred 1 }
            }
            if {$barred} continue
            set best [$master getName]
            set best_size $other
        }
    }
    return $best
}

# Cells by row, as {xmin xmax name} spans, and the rows' extents and
# orientations. A larger cell goes where it stands, grown into free sites
# beside it, or else into a free gap within move_reach of it in its own row
# or the move_rows rows on either side, so that no other cell moves.
# ECO_MOVE_REACH (um, default 0: in place) and ECO_LIMIT_PASSES (default 1)
# come from the make target: the base's rows have room for its cells to grow
# where they stand, and moving them only rerouted more nets, which then broke
# the slew limit elsewhere (R108b); the final revision's engine region is
# full, so its drivers move up to 30 um and a second pass mends the slews
# that the first pass's route changed (R109)
set move_reach   [expr {[info exists ::env(ECO_MOVE_REACH)] ? double($::env(ECO_MOVE_REACH)) : 0.0}]
set move_rows    [expr {$move_reach > 0 ? 4 : 0}]
set avoid_boxes {}
proc row_index {block} {
    set index [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend index [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    return $index
}
proc row_extents {block} {
    set extents [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend extents [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $extents
}

# The nearest place {x y orient} at which INST fits with WIDTH, within
# REACH um and ROWS rows, or ""
proc place_near {inst width {reach_um ""} {rows_near ""}} {
    if {$reach_um eq ""} { set reach_um $::move_reach }
    if {$rows_near eq ""} { set rows_near $::move_rows }
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set site  [expr {round($::site_width * $dbu)}]
    set pitch [expr {round($::row_height * $dbu)}]
    set reach [expr {round($reach_um / $::site_width) * $site}]
    set box   [$inst getBBox]
    set name  [$inst getName]
    set best  ""
    set best_cost 0
    for {set rows [expr {-$rows_near}]} {$rows <= $rows_near} {incr rows} {
        set y [expr {[$box yMin] + $rows * $pitch}]
        if {![dict exists $::row_spans $y]} continue
        # A cell grown in place may also take the free sites to its left
        set left [expr {max($reach, $width - ([$box xMax] - [$box xMin]))}]
        set low  [expr {[$box xMin] - $left}]
        set high [expr {[$box xMin] + $reach + $width}]
        set near {}
        foreach span [dict get $::row_cells $y] {
            lassign $span a b other
            if {$other ne $name && $a < $high && $b > $low} { lappend near [list $a $b] }
        }
        for {set dx [expr {-$left}]} {$dx <= $reach} {incr dx $site} {
            set cost [expr {abs($dx) + abs($rows) * $pitch}]
            if {$best ne "" && $cost >= $best_cost} continue
            set x0 [expr {[$box xMin] + $dx}]
            set x1 [expr {$x0 + $width}]
            set orient ""
            foreach extent [dict get $::row_spans $y] {
                if {$x0 >= [lindex $extent 0] && $x1 <= [lindex $extent 1]} { set orient [lindex $extent 2] }
            }
            if {$orient eq ""} continue
            set clear 1
            foreach avoid $::avoid_boxes {
                lassign $avoid ax0 ay0 ax1 ay1
                if {$x0 < $ax1 && $x1 > $ax0 && $y < $ay1 && $y + $pitch > $ay0} { set clear 0 }
            }
            foreach span $near {
                if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set best [list $x0 $y $orient]
            set best_cost $cost
        }
    }
    return $best
}

# A driver with no room to grow, or a port, gets a buffer beside it that
# takes all its loads, where the net breaks a capacitance limit or a slew
# over buffer_slew; one buffer a net. A tree of buffers for nets of many
# loads (R109e, R109f) took setup and the worst slew further from met.
set buffer_cell  sky130_fd_sc_hd__buf_8
set buffer_slew  1.0
# The layout tool's extraction read up to 4% less slew than sign-off's on
# R97 (0.75 against 0.78 ns), so the sizing aims 0.05 ns under the limit.
# A second pass sizes again on the extraction of the first pass's route,
# where moved and larger cells changed their wires and their inputs' load.
set slew_aim     0.70
set limit_passes [expr {[info exists ::env(ECO_LIMIT_PASSES)] ? $::env(ECO_LIMIT_PASSES) : 1}]
note "Move reach, limit passes" "$move_reach um, $limit_passes"
set row_spans    [row_extents $block]
set limit_history {}
set sized    [dict create]
set buffered [dict create]
set unsized  [dict create]
set destroyed 0

# No cell goes into the keep-out or within the final revision's margin of it
# (six sites west, two rows north, which its frozen floorplan blocks)
set keep_out_margin [list [expr {6 * $site_width}] [expr {2 * $row_height}]]
set core [$block getCoreArea]
set avoid_boxes [list [list \
    [expr {[$core xMax] - round(($keep_out_size + [lindex $keep_out_margin 0]) * $dbu)}] [$core yMin] \
    [$core xMax] [expr {[$core yMin] + round(($keep_out_size + [lindex $keep_out_margin 1]) * $dbu)}]]]

# Nothing to do where no pin is over the aim, setup is met and the router
# left no violation
set_max_transition $slew_aim [current_design]
set pins_over_aim [dict size [dict merge [limit_pins max_slew slow] [limit_pins max_capacitance slow]]]
set_max_transition 0.75 [current_design]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_before [worst_slack -max -scene slow]
unset_case_analysis [get_ports {scan_en scan_mode}]
note "Pins over the aim, setup WNS at slow" [format "%d, %.3f ns" $pins_over_aim $setup_before]
if {!$pins_over_aim && $setup_before >= 0 && ![llength $violation_nets]} {
    set out [open $reports/eco_limits_summary.txt w]
    puts $out "No pin over the slew aim or a capacitance limit, setup met and no router violation: the database is written unchanged"
    close $out
    exit
}

# OpenROAD's antenna check on the input, against which the result's is held
set pin_antenna_before [llength [open_antenna_check $block eco_limits_before]]
note "Pins by OpenROAD's check, input" $pin_antenna_before

set fill_removed [remove_fill $block]
set cells_before [cell_snapshot $block]
set pass_before  $cells_before
global_route -start_incremental -allow_congestion

for {set pass 1} {$pass <= $limit_passes} {incr pass} {
    if {$pass > 1} {
        load_parasitics $::env(FLOW_OUTPUT)_pass$pass
        set pass_before [cell_snapshot $block]
        global_route -start_incremental -allow_congestion
    }
    set_max_transition $slew_aim [current_design]
    for {set round 1} {$round <= $limit_rounds} {incr round} {
        set slew_pins [limit_pins max_slew slow]
        set cap_pins  [limit_pins max_capacitance slow]
        set pins [dict merge $slew_pins $cap_pins]
        lappend limit_history [dict size $pins]
        if {![dict size $pins]} break
        set row_cells [row_index $block]
        set drivers [dict create]
        dict for {pin value} $pins {
            set driver [driver_of $pin]
            if {![llength $driver]} {
                dict set unsized $pin "no single driver of the kit"
                continue
            }
            lassign $driver kind object net
            set name [$object getName]
            set worthy [expr {[dict exists $cap_pins $pin] || [dict get $pins $pin] > $buffer_slew}]
            if {[dict exists $drivers $name]} { set worthy [expr {$worthy || [lindex [dict get $drivers $name] 3]}] }
            dict set drivers $name [list $kind $object $net $worthy]
        }
        set changed 0
        dict for {name entry} $drivers {
            lassign $entry kind object net worthy
            set place ""
            set larger ""
            # Clock nets keep their tree: a larger or moved clock buffer
            # shifts the arrivals below it
            set clock_net [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
            if {$clock_net} {
                dict set unsized $name "clock net"
                continue
            }
            if {$kind eq "inst"} {
                set larger [next_size [[$object getMaster] getName]]
                if {$larger ne ""} { set place [place_near $object [[$db findMaster $larger] getWidth]] }
            }
            # The scan enable and reset trees' buffers are kept from the
            # placement stage's repair (do-not-touch), which would refuse
            # these edits; the stage lifts it for its own edit of a driver
            set kept_touch [expr {$kind eq "inst" && [$object isDoNotTouch]}]
            if {$place ne ""} {
                lassign $place x y orient
                set old_y [[$object getBBox] yMin]
                if {$kept_touch} { $object setDoNotTouch 0 }
                replace_cell [sta::db_inst_to_sta $object] $larger
                if {$kept_touch} { $object setDoNotTouch 1 }
                $object setOrient $orient
                $object setLocation $x $y
                set box [$object getBBox]
                set spans {}
                foreach span [dict get $row_cells $old_y] {
                    if {[lindex $span 2] ne $name} { lappend spans $span }
                }
                dict set row_cells $old_y $spans
                dict lappend row_cells $y [list [$box xMin] [$box xMax] $name]
                dict set sized $name $larger
                dict unset unsized $name
                incr changed
                continue
            }
            set new_net [string match eco_limit_net* [$net getName]]
            if {!$worthy || $new_net || [dict exists $buffered [$net getName]]} {
                dict set unsized $name [expr {$kind eq "port" ? "input port" : ($larger eq "" ? "largest size" : "no room")}]
                continue
            }
            set box [$object getBBox]
            set at [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            if {$kept_touch} { $object setDoNotTouch 0 }
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::db_net_to_sta $net] -location $at \
                            -buffer_name eco_limit -net_name eco_limit_net]
            if {$kept_touch} { $object setDoNotTouch 1 }
            dict set buffered [$net getName] [get_full_name $buffer]
            dict unset unsized $name
            incr changed
        }
        if {!$changed} break
    }
    lappend limit_history "|"
    if {$pass == 1} {
        # Cells on a net at a router violation that stand within the margin
        # of the keep-out move out of it: their pins' met1 came within
        # spacing of the keep-out's obstruction
        set row_cells [row_index $block]
        set edge_moves {}
        foreach net_name $violation_nets {
            foreach iterm [[$block findNet $net_name] getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [lsearch -exact $edge_moves [$inst getName]] >= 0} continue
                set box [$inst getBBox]
                lassign [lindex $avoid_boxes 0] ax0 ay0 ax1 ay1
                if {!([$box xMax] > $ax0 && [$box yMin] < $ay1)} continue
                set place [place_near $inst [expr {[$box xMax] - [$box xMin]}] 150.0 10]
                if {$place eq ""} { error "no place outside the keep-out margin for [$inst getName]" }
                lassign $place x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                dict lappend row_cells $y [list $x [expr {$x + [$box xMax] - [$box xMin]}] [$inst getName]]
                lappend edge_moves [$inst getName]
            }
        }
        note "Cells moved off the keep-out" [llength $edge_moves]
    }
    set_max_transition 0.75 [current_design]

    # Placement of the new cells, and a new route of every net whose pins
    # changed or moved
    set changes [compare_snapshots $pass_before [cell_snapshot $block]]
    place_only $block [dict get $changes added] 0
    set changes [compare_snapshots $pass_before [cell_snapshot $block]]
    set nets [dict get $changes nets]
    if {$pass == 1} { set nets [concat $nets $violation_nets] }
    incr destroyed [destroy_wires $block $nets]
    global_route -end_incremental -allow_congestion
    route_pass $reports/eco_limits_drc_pass$pass.rpt
    if {![llength [dict get $changes added]] && ![llength [dict get $changes resized]] && ![llength [dict get $changes moved]]} break
}

note "Limit pins under the aim, by round" [join $limit_history /]
note "Drivers sized up, nets buffered" "[dict size $sized], [dict size $buffered]"
note "Pins or drivers left as they are" [dict size $unsized]
set out [open $reports/eco_limits_unsized.txt w]
dict for {name reason} $unsized { puts $out "$name: $reason" }
close $out
set changes [compare_snapshots $cells_before [cell_snapshot $block]]
note "Cells added, resized, moved" "[llength [dict get $changes added]], [llength [dict get $changes resized]], [llength [dict get $changes moved]]"
note "Wires taken out" "$destroyed ([llength $violation_nets] nets at router violations)"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# 2. Setup on the extracted routes
# ---------------------------------------------------------------------------

set parasitics [load_parasitics $::env(FLOW_OUTPUT)_edited]
set setup_edited [worst_slack -max -scene slow]
note "Setup WNS at slow after the edits" [format "%.3f ns" $setup_edited]
if {$setup_edited < 0 && [info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed_setup.tcl]} {
    source $::env(FLOW_HOOKS)/routed_setup.tcl
}

# ---------------------------------------------------------------------------
# Fill and route
# ---------------------------------------------------------------------------

# Diodes need free sites beside the wires, so the antenna rounds, those of
# the layout tool's check and those of OpenROAD's check at the SRAM inputs,
# come before the fill
set antenna_history [route_antenna_rounds $reports eco_limits]
note "Antenna rounds" [join $antenna_history /]
set pin_antenna_history [pin_antenna_rounds $block $reports eco_limits]
note "Pins by OpenROAD's check, by round" [join $pin_antenna_history /]

place_fill $block
check_keep_out $block
connect_supplies $block
route_pass $reports/eco_limits_drc_fill.rpt

# Where the router leaves a knot, such as at an SRAM's corner, the nets at
# its violations lose their wires and are routed again from new guides, up
# to three times, as long as each try leaves fewer violations
set knot_history {}
for {set try 1} {$try <= 3} {incr try} {
    drt::check_drc -output_file $reports/eco_limits_drc_knots_$try.rpt -marker_name eco_knots_$try
    set category [$block findMarkerCategory eco_knots_$try]
    set count [$category getMarkerCount]
    lappend knot_history $count
    if {!$count || ($try > 1 && $count >= [lindex $knot_history end-1])} break
    set knot_nets {}
    foreach marker [$category getAllMarkers] {
        foreach source [$marker getSources] {
            if {[catch {$source getSigType} type] || $type in {POWER GROUND}} continue
            if {[lsearch -exact $knot_nets [$source getName]] < 0} { lappend knot_nets [$source getName] }
        }
    }
    global_route -start_incremental -allow_congestion
    destroy_wires $block $knot_nets
    global_route -end_incremental -allow_congestion
    route_pass $reports/eco_limits_drc_knots_route_$try.rpt
}
note "Router violations before each knot try" [join $knot_history /]
set antenna_count [check_antennas -report_file $reports/eco_limits_antennas.txt]
set pin_antenna_count [llength [open_antenna_check $block eco_limits_after]]
drt::check_drc -output_file $reports/eco_limits_drc.rpt -marker_name eco_final

set drc_count [[$block findMarkerCategory eco_final] getMarkerCount]
set unrouted  [unrouted_nets $block]

# ---------------------------------------------------------------------------
# After
# ---------------------------------------------------------------------------

set parasitics_after [load_parasitics $::env(FLOW_OUTPUT)_after]
unset_case_analysis [get_ports {scan_en scan_mode}]
set slew_left [limit_pins max_slew slow]
set cap_left  [limit_pins max_capacitance slow]
foreach {kind left} [list slew $slew_left capacitance $cap_left] {
    set worst ""
    dict for {pin value} $left {
        if {$worst eq "" || $value > [lindex $worst 1]} { set worst [list $pin $value] }
    }
    note "Pins over $kind (slow), worst" "[dict size $left], $worst"
}
set out [open $reports/eco_limits_limit_pins.txt w]
dict for {pin value} [dict merge $slew_left $cap_left] { puts $out "$pin $value" }
close $out
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set changes [compare_snapshots $cells_before [cell_snapshot $block]]
dict set changes added [lsearch -all -inline -not [dict get $changes added] ${fill_prefix}*]

note "Decaps and fill replaced" $fill_removed
note "Router violations" "$drc_before before, $drc_count after"
note "Antenna violations" "$antenna_before before, $antenna_count after"
note "Pins by OpenROAD's check" "$pin_antenna_before before, $pin_antenna_count after"
note "Unrouted nets" [llength $unrouted]
foreach corner {slow fast} {
    note "Setup, hold WNS $corner" [format "%.3f ns, %.3f ns" [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach kind {added resized moved rewired removed} {
    note "Cells $kind" [llength [dict get $changes $kind]]
}

set out [open $reports/eco_limits_summary.txt w]
foreach {label value} $summary_rows {
    puts $out [format "%-36s %s" $label $value]
}
close $out
set out [open $reports/eco_limits_cells.txt w]
foreach kind {added resized moved rewired removed} {
    foreach name [dict get $changes $kind] {
        puts $out "$kind $name"
    }
}
close $out

# The changes stand only where they route as cleanly as the input, which
# was written at the start and otherwise stays the stage's result
if {$drc_count > $drc_before || $antenna_count > $antenna_before || $pin_antenna_count > $pin_antenna_before
    || [llength $unrouted]} {
    set out [open $reports/eco_limits_summary.txt a]
    puts $out "Rejected: the changes did not route as cleanly as the input ($drc_count router violations, $antenna_count antenna violations, $pin_antenna_count pins by OpenROAD's check, [llength $unrouted] unrouted nets); the input is the stage's result"
    close $out
    puts "ECO: rejected, the input is the stage's result"
    exit
}

source flow/common/save.tcl
