# ===========================================================================
# detail_route.tcl : detailed route, antennas, fill and supplies
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Route settings
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_rounds 3
set decap_cells    {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells     {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                    sky130_fd_sc_hd__fill_1}

# An iteration limit stops the router with violations left. It is empty in
# the flow and is only set for trial runs on a congested placement.
set iteration_limit {}
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)] && $::env(FLOW_ROUTE_ITERATIONS) ne ""} {
    set iteration_limit [list -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)]
}

# The database carries the guides as antenna repair left them. The guide
# file was written before that repair and is therefore not read.
set guides 0
foreach net [$block getNets] { incr guides [llength [$net getGuides]] }
if {$guides == 0} { error "[$::env(FLOW_INPUT_DB)] holds no route guides" }
puts "Route guides in the database: $guides"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/route_drc_first.rpt \
    -verbose 1 \
    {*}$iteration_limit

# ---------------------------------------------------------------------------
# Antenna rounds
# ---------------------------------------------------------------------------

# Each round puts diodes on what the router could not cure by itself and
# routes the touched nets again
set_placement_padding -masters $tie_cell -left 1 -right 1
set antenna_history {}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $reports/route_antennas_$round.txt]
    lappend antenna_history $violations
    if {$violations == 0} break
    repair_antennas $diode_cell
    check_placement -verbose
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/route_drc_antenna_$round.rpt \
        -verbose 1 \
        {*}$iteration_limit
}

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------

# The tie cells' padding is given to fill cells without poly, because a
# decap beside conb_1 could break npc.2 as logic cells do. Filler placement
# does not keep the padding by itself.
set narrow_fill [[ord::get_db] findMaster [lindex $fill_cells end]]
set narrow_width [$narrow_fill getWidth]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    lassign [$inst getLocation] x y
    foreach {side fill_x} [list left [expr {$x - $narrow_width}] right [expr {$x + [[$inst getMaster] getWidth]}]] {
        set in_row 0
        foreach span [dict get $row_spans $y] {
            if {$fill_x >= [lindex $span 0] && $fill_x + $narrow_width <= [lindex $span 1]} { set in_row 1 }
        }
        if {!$in_row} continue
        set fill [odb::dbInst_create $block $narrow_fill "FILLER_TIE_${side}_[$inst getId]"]
        $fill setOrient [$inst getOrient]
        $fill setLocation $fill_x $y
        $fill setPlacementStatus PLACED
    }
}
set_placement_padding -masters $tie_cell -left 0 -right 0

# One call takes both kinds, because the placer stops on a gap that its
# cells cannot fill. It tries the widest cell first.
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
check_placement -verbose

set keep_out [list [expr {[[$block getCoreArea] xMax] - round($keep_out_size * $dbu)}] [[$block getCoreArea] yMin] \
                   [[$block getCoreArea] xMax] [expr {[[$block getCoreArea] yMin] + round($keep_out_size * $dbu)}]]
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $keep_out 0] && [$box xMin] < [lindex $keep_out 2]
        && [$box yMax] > [lindex $keep_out 1] && [$box yMin] < [lindex $keep_out 3]} {
        lappend inside [$inst getName]
    }
}
if {[llength $inside]} { error "[llength $inside] instances inside the keep-out: [lrange $inside 0 4]" }

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The grid stage's rules for VPWR, VPB, vccd1, VGND, VNB and vssd1 are kept
# in the database and join the diodes, repeaters and fillers added here
global_connect

set loose_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $loose_supplies]} { error "[llength $loose_supplies] supply pins on no net: [lrange $loose_supplies 0 4]" }

# ---------------------------------------------------------------------------
# Route after fill
# ---------------------------------------------------------------------------

# Decaps placed after routing can break spacing to the wires already laid,
# so the router goes over the filled rows once more
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/route_drc_fill.rpt \
    -verbose 1 \
    {*}$iteration_limit
drt::check_drc -output_file $reports/route_drc.rpt -marker_name route_final

source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set drc_count [[$block findMarkerCategory route_final] getMarkerCount]
set antenna_count [check_antennas -report_file $reports/route_antennas.txt]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

set fillers 0
set decaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} { incr fillers }
    if {$master in $decap_cells} { incr decaps }
}

set summary [open $reports/route_summary.txt w]
puts $summary [format "%-28s %10d" "Router DRC violations" $drc_count]
puts $summary [format "%-28s %10d" "Antenna violations" $antenna_count]
puts $summary [format "%-28s %10d" "Unrouted nets" [llength $unrouted]]
puts $summary [format "%-28s %10s" "Antenna rounds" [join $antenna_history /]]
puts $summary [format "%-28s %10d" "Decap cells" $decaps]
puts $summary [format "%-28s %10d" "Fill cells" $fillers]
foreach name [lrange $unrouted 0 19] {
    puts $summary "unrouted $name"
}
close $summary
