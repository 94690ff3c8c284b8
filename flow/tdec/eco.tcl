# ===========================================================================
# eco.tcl : hold, limit and setup repair on the routed database
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/clock_report.tcl
source flow/common/route_finish.tcl
source flow/common/antenna_pins.tcl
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

# Both modes hold scan_en constant, which hides the slew of its tree and of
# the gated scan outputs from repair, while sign-off still judges them
# (3,304 pins over the limit on R82). Here scan_en is free and no path
# starts from it. scan_mode stays held: freed, with the arcs of the reset
# bypass inputs that it selects disabled, the routed repair of R95a kept
# setup at -1.28 ns through 24 rounds, where R93's came to -0.38 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repairs aim at the timing that sign-off reads, where the layout tool can
# be told of it; the aim is kept in the database for the final stage
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/signoff_aim.tcl]} {
    source $::env(FLOW_HOOKS)/signoff_aim.tcl
}

source flow/common/extraction.tcl

# Wall time of each step, for the summary
set started   [clock seconds]
set step_time $started
set steps     {}
proc step_done {name} {
    set now [clock seconds]
    lappend ::steps $name [expr {$now - $::step_time}]
    set ::step_time $now
}

# ---------------------------------------------------------------------------
# Timing procedures
# ---------------------------------------------------------------------------

proc limit_violations {kind corner} {
    with_output_to_variable text {report_check_types -$kind -violators -scenes $corner -digits 3}
    set violations [regexp -all -line {\(VIOLATED\)\s*$} $text]
    set rows [regexp -all -line {^\S+(\s+-?[0-9.]+){3}} $text]
    if {$rows != $violations} { error "$kind at $corner: $rows rows against $violations violations" }
    return $violations
}

# Slack table of both corners, then the limit violations and the source of
# the parasitics. Returns the figures as a dictionary.
proc write_eco_slack {file_name parasitics} {
    write_slack_summary $file_name {slow fast}
    set figures [dict create]
    set out [open $file_name a]
    puts $out ""
    puts $out [format "%-16s %-7s %10s" Limit Corner Violations]
    foreach corner {slow fast} {
        dict set figures setup_$corner [worst_slack -max -scene $corner]
        dict set figures hold_$corner  [worst_slack -min -scene $corner]
        foreach kind {max_slew max_capacitance max_fanout} {
            set count [limit_violations $kind $corner]
            dict set figures ${kind}_$corner $count
            puts $out [format "%-16s %-7s %10d" $kind $corner $count]
        }
    }
    puts $out ""
    puts $out "Parasitics $parasitics"
    close $out
    return $figures
}

proc write_summary {file_name rows} {
    set out [open $file_name w]
    foreach {label value} $rows {
        puts $out [format "%-30s %s" $label $value]
    }
    close $out
}

# ---------------------------------------------------------------------------
# Timing before
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
# It stands as the stage's result if nothing fails.
source flow/common/save.tcl

set drc_category [$block findMarkerCategory route_final]
if {$drc_category eq "NULL"} { error "the routed database holds no router check (route_final)" }
set drc_before     [$drc_category getMarkerCount]
set antenna_before [check_antennas -report_file $reports/eco_antennas_before.txt]

set parasitics_before [load_parasitics $::env(FLOW_OUTPUT)_before]
set before [write_eco_slack $reports/eco_slack_before.txt $parasitics_before]
step_done "Timing before"

# Read without the aim, this extraction gave the worst hold of R90 at ss
# 0.14 ns better than sign-off's (R88, the same layout); under the aim it
# comes within 0.01 ns, and a small margin covers the rest. A route with
# shorts is timed on global-route estimates instead, whose gap to sign-off
# no margin covers.
set hold_margin 0.05

# OpenROAD's antenna check, which sign-off uses (antenna_pins.tcl)
set open_antennas_before [llength [open_antenna_check $block eco_before]]
step_done "Antenna check before"

set misses {}
if {$open_antennas_before > 0} { lappend misses "antennas at $open_antennas_before pins" }
foreach corner {slow fast} {
    if {[dict get $before setup_$corner] < 0} { lappend misses "setup at $corner" }
    if {[dict get $before hold_$corner] < $hold_margin} { lappend misses "hold at $corner" }
    foreach kind {max_slew max_capacitance max_fanout} {
        if {[dict get $before ${kind}_$corner] > 0} { lappend misses "$kind at $corner" }
    }
}

if {![llength $misses]} {
    file copy -force $reports/eco_slack_before.txt $reports/eco_slack_after.txt
    write_summary $reports/eco_summary.txt [list \
        "Round"             "none, nothing fails, database unchanged" \
        "Parasitics"        $parasitics_before \
        "Hold margin"       [format "%.3f ns" $hold_margin] \
        "Wall time"         "[expr {[clock seconds] - $started}] s"]
    puts "ECO: nothing fails, the database is written unchanged"
    exit
}
puts "ECO round for: [join $misses {, }]"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set fill_removed [remove_fill $block]
set cells_before [cell_snapshot $block]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The layout tool repairs, routes and extracts in rounds and takes back the
# changes that its route could not clear. Without it, one round of plain
# repairs is placed and routed here.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed_repair.tcl]} {
    source $::env(FLOW_HOOKS)/routed_repair.tcl
    set changes [compare_snapshots $cells_before [cell_snapshot $block]]
    set destroyed 0
    step_done "Routed repair"
} else {
    global_route -start_incremental -allow_congestion
    repair_design
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup
    set changes [compare_snapshots $cells_before [cell_snapshot $block]]
    step_done "Repair"

    place_changed $block [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
    step_done "Placement"

    set destroyed [destroy_wires $block [dict get $changes nets]]
    global_route -end_incremental
    step_done "Global route"

    route_pass $reports/eco_drc_first.rpt
    step_done "Detailed route"
}

set antenna_history [route_antenna_rounds $reports eco]
step_done "Antenna rounds"

set pin_antenna_history [pin_antenna_rounds $block $reports eco]
step_done "Pin antenna rounds"

# ---------------------------------------------------------------------------
# Filler cells, supplies and route after fill
# ---------------------------------------------------------------------------

place_fill $block
check_keep_out $block
connect_supplies $block

route_pass $reports/eco_drc_fill.rpt
drt::check_drc -output_file $reports/eco_drc.rpt -marker_name eco_final
step_done "Fill and route"

set drc_count     [[$block findMarkerCategory eco_final] getMarkerCount]
set antenna_count [check_antennas -report_file $reports/eco_antennas.txt]
set unrouted      [unrouted_nets $block]

# The round stands only where it routes as cleanly as the database it
# started from. Otherwise the routed database written above stays the
# stage's result: R82's round gained 0.44 ns of setup but left 562 router
# violations, whose shorts stop extraction.
set accepted [expr {$drc_count <= $drc_before && $antenna_count <= $antenna_before && ![llength $unrouted]}]
if {$accepted} {
    source flow/common/save.tcl
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set parasitics_after [load_parasitics $::env(FLOW_OUTPUT)]
set after [write_eco_slack $reports/eco_slack_after.txt $parasitics_after]
if {!$accepted} {
    set out [open $reports/eco_slack_after.txt a]
    puts $out "Round rejected, the stage's database is timed in eco_slack_before.txt"
    close $out
}
step_done "Timing after"

set rows [list \
    "Round"                  "run for [join $misses {, }]" \
    "Result"                 [expr {$accepted ? "kept" : "rejected, the routed database is written unchanged"}] \
    "Router DRC, antennas"   "$drc_before and $antenna_before before" \
    "Parasitics before"      $parasitics_before \
    "Parasitics after"       $parasitics_after \
    "Hold margin"            [format "%.3f ns" $hold_margin]]
foreach corner {slow fast} {
    foreach check {setup hold} {
        lappend rows "[string totitle $check] WNS $corner" \
            [format "%8.3f ns before %8.3f ns after" [dict get $before ${check}_$corner] [dict get $after ${check}_$corner]]
    }
}
foreach kind {added resized moved rewired removed} {
    lappend rows "Cells $kind" [llength [dict get $changes $kind]]
}
lappend rows \
    "Decaps removed for repair" $fill_removed \
    "Nets with changed pins"    [llength [dict get $changes nets]] \
    "Wires destroyed"           $destroyed \
    "Router DRC violations"     $drc_count \
    "Antenna violations"        $antenna_count \
    "Antenna rounds"            [join $antenna_history /] \
    "Pins by OpenROAD's check"  "$open_antennas_before before, rounds [join $pin_antenna_history /]" \
    "Unrouted nets"             [llength $unrouted]
foreach {name seconds} $steps {
    lappend rows "Wall time, [string tolower $name]" "$seconds s"
}
lappend rows "Wall time of the stage" "[expr {[clock seconds] - $started}] s"
foreach name [lrange $unrouted 0 19] {
    lappend rows "Unrouted" $name
}
write_summary $reports/eco_summary.txt $rows

set changed_cells [open $reports/eco_cells.txt w]
foreach kind {added resized moved rewired removed} {
    foreach name [dict get $changes $kind] {
        puts $changed_cells "$kind $name"
    }
}
close $changed_cells
