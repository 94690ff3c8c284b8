# ===========================================================================
# route_finish.tcl : routing passes, antennas, fill and supplies
# ===========================================================================

# Needs config.tcl for the layers, the tie cell and the keep-out

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] route_bottom_layer route_top_layer
set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_rounds 3
set decap_cells    {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells     {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                    sky130_fd_sc_hd__fill_1}
set fill_prefix    FILLER_

# An iteration limit stops the router with violations left. It is empty in
# the flow and is only set for trial runs on a congested placement.
set route_iteration_limit {}
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)] && $::env(FLOW_ROUTE_ITERATIONS) ne ""} {
    set route_iteration_limit [list -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)]
}

# ---------------------------------------------------------------------------
# Routing pass
# ---------------------------------------------------------------------------

proc route_pass {drc_file} {
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer \
        -output_drc $drc_file \
        -verbose 1 \
        {*}$::route_iteration_limit
}

# ---------------------------------------------------------------------------
# Antenna rounds
# ---------------------------------------------------------------------------

# Each round puts diodes on what the router could not cure by itself and
# routes the touched nets again. Returns the violation count of each round.
proc route_antenna_rounds {reports prefix} {
    set history {}
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $reports/${prefix}_antennas_$round.txt]
        lappend history $violations
        if {$violations == 0} break
        repair_antennas $::diode_cell
        check_placement -verbose
        route_pass $reports/${prefix}_drc_antenna_$round.rpt
    }
    return $history
}

# ---------------------------------------------------------------------------
# Placement of a few cells on a routed database
# ---------------------------------------------------------------------------

# Every other placed cell is locked and must stay, so that the routed wires
# of the rest stay valid. With padding, the tie cells keep one site free on
# each side.
proc place_only {block names padding} {
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        lappend locked [list $inst [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters $::tie_cell -left $padding -right $padding
    detailed_placement
    set shifted {}
    foreach entry $locked {
        lassign $entry inst place
        if {[$inst getLocation] ne $place} { lappend shifted [$inst getName] }
        $inst setPlacementStatus PLACED
    }
    if {[llength $shifted]} { error "[llength $shifted] locked cells moved in placement: [lrange $shifted 0 4]" }
    check_placement -verbose
}

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------

# The tie cells' padding is given to fill cells without poly, because a
# decap beside conb_1 could break npc.2 as logic cells do. Filler placement
# does not keep the padding by itself.
proc place_fill {block} {
    set narrow_fill [[ord::get_db] findMaster [lindex $::fill_cells end]]
    set narrow_width [$narrow_fill getWidth]
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Cells by row, since a repair after routing can put a cell beside a
    # tie cell without the padding
    set row_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tie_cell} continue
        lassign [$inst getLocation] x y
        foreach {side fill_x} [list left [expr {$x - $narrow_width}] right [expr {$x + [[$inst getMaster] getWidth]}]] {
            set in_row 0
            foreach span [dict get $row_spans $y] {
                if {$fill_x >= [lindex $span 0] && $fill_x + $narrow_width <= [lindex $span 1]} { set in_row 1 }
            }
            if {!$in_row} continue
            set taken 0
            foreach span [dict get $row_cells $y] {
                if {$fill_x < [lindex $span 1] && $fill_x + $narrow_width > [lindex $span 0]} { set taken 1 }
            }
            if {$taken} continue
            set fill [odb::dbInst_create $block $narrow_fill "${::fill_prefix}TIE_${side}_[$inst getId]"]
            $fill setOrient [$inst getOrient]
            $fill setLocation $fill_x $y
            $fill setPlacementStatus PLACED
            dict lappend row_cells $y [list $fill_x [expr {$fill_x + $narrow_width}]]
        }
    }
    set_placement_padding -masters $::tie_cell -left 0 -right 0

    # One call takes both kinds, because the placer stops on a gap that its
    # cells cannot fill. It tries the widest cell first.
    filler_placement -prefix $::fill_prefix [concat $::decap_cells $::fill_cells]
    check_placement -verbose
}

# remove_fillers takes the spacer cells only, and the kit's decaps are plain
# core cells, so those of place_fill are found by their prefix
proc remove_fill {block} {
    remove_fillers
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match $::fill_prefix* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni [concat $::decap_cells $::fill_cells]} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

proc check_keep_out {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set size [expr {round($::keep_out_size * $dbu)}]
    set keep_out [list [expr {[$core xMax] - $size}] [$core yMin] [$core xMax] [expr {[$core yMin] + $size}]]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $keep_out 0] && [$box xMin] < [lindex $keep_out 2]
            && [$box yMax] > [lindex $keep_out 1] && [$box yMin] < [lindex $keep_out 3]} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} { error "[llength $inside] instances inside the keep-out: [lrange $inside 0 4]" }
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The grid stage's rules for VPWR, VPB, vccd1, VGND, VNB and vssd1 are kept
# in the database and join the diodes, repeaters and fillers added since
proc connect_supplies {block} {
    global_connect
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $loose]} { error "[llength $loose] supply pins on no net: [lrange $loose 0 4]" }
}

# ---------------------------------------------------------------------------
# Counts for the reports
# ---------------------------------------------------------------------------

proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    return $unrouted
}

# Instances of the masters in the list
proc count_masters {block masters} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { incr count }
    }
    return $count
}
