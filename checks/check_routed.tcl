# ===========================================================================
# check_routed.tcl : constraints, macros, supplies, wiring and slack
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

define_corners slow fast
read_def $::env(CHECK_DEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach view $::env(RUNTIME_LIBS) {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set work    [file dirname $::env(CHECK_REPORT)]
set report  [open $::env(CHECK_REPORT) w]
set failed  0
set passed  0
set opened  0

# ---------------------------------------------------------------------------
# Verdicts and the pending list
# ---------------------------------------------------------------------------

# The project's own rows on the pending list have keys without a colon, and
# this check owns those that start with routed-
set pending [dict create]
set pending_file [open $::env(CHECK_PENDING)]
foreach line [split [read $pending_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string first : $key] < 0 && [string match routed-* $key]} { dict set pending $key unused }
}
close $pending_file

proc verdict {name ok detail {key ""}} {
    global report failed passed opened pending
    set state [expr {$ok ? "PASS" : "FAIL"}]
    if {$key ne "" && [dict exists $pending $key]} {
        if {!$ok} {
            dict set pending $key open
            set state OPEN
        } elseif {[dict get $pending $key] ne "open"} {
            dict set pending $key met
        }
    }
    set line [format "%-4s %-24s %s" $state $name $detail]
    puts $line
    puts $report $line
    switch $state {
        PASS { incr passed }
        FAIL { incr failed }
        OPEN { incr opened }
    }
}

# Every item behind a verdict goes to the report
proc items {label names} {
    global report
    foreach name $names {
        puts $report "     $label $name"
    }
}

proc first {names {count 3}} {
    if {[llength $names] > $count} { return "[lrange $names 0 [expr {$count - 1}]] ..." }
    return $names
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every warning while the constraints are read counts, since an object that
# a constraint names and the design lacks is only warned about
set ::clock_tree_built 1
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_log [utl::redirectStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $sdc_log]
if {$sdc_error} { lappend sdc_warnings "read_sdc stopped: $sdc_message" }
verdict "constraints" [expr {[llength $sdc_warnings] == 0}] "[llength $sdc_warnings] warnings or errors while reading [file tail $::env(CHECK_SDC)]"
items constraint $sdc_warnings
set_propagated_clock [all_clocks]

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained {}
set counted -1
foreach line [split $setup_log \n] {
    if {[regexp {(\d+) unconstrained endpoints?} $line -> count]} {
        set counted $count
    } elseif {$counted >= 0 && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
        lappend unconstrained $pin
    }
}
# An empty log means none. A count without the same number of names means
# the report was not understood, which fails.
if {$counted < 0 && [string trim $setup_log] eq ""} { set counted 0 }
if {$counted < 0 || $counted != [llength $unconstrained]} {
    verdict "endpoint report" 0 "check_setup gave a report that was not understood"
    puts $report $setup_log
}

# The timer also lists input ports that drive nothing, such as the unused
# bits of hwdata. No path ends there, so they are noted and do not fail.
set endpoints {}
set unloaded {}
foreach name $unconstrained {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unloaded $name
    } else {
        lappend endpoints $name
    }
}
verdict "unconstrained endpoints" [expr {$counted >= 0 && [llength $endpoints] == 0}] \
    "[llength $endpoints] endpoints without a check [first $endpoints]"
items unconstrained $endpoints
set line [format "%-4s %-24s %s" NOTE "unloaded inputs" "[llength $unloaded] input ports drive nothing [first $unloaded]"]
puts $line
puts $report $line
items unloaded $unloaded

# ---------------------------------------------------------------------------
# Macros and placement
# ---------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set faults {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name:unplaced" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name:outside"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} { lappend faults "$name:off-grid"; break }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend faults "[[lindex $macros $i] getName]:overlaps:[[lindex $macros $j] getName]"
        }
    }
}
verdict "macros" [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, [llength $faults] faults [first $faults 2]"
items macro $faults

set placement_file $work/check_routed_placement.txt
file delete $placement_file
set placement_error [catch {check_placement -verbose -report_file_name $placement_file} placement_message]
verdict "placement" [expr {!$placement_error}] \
    [expr {$placement_error ? "check_placement failed ($placement_message), see [file tail $placement_file]" : "check_placement is clean"}]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {$supply_pins > 0 && [llength $loose] == 0}] \
    "$supply_pins pins, [llength $loose] on no supply net of their kind [first $loose]"
items loose $loose

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

set unrouted {}
set routable 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routable
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict "unrouted nets" [expr {$routable > 0 && [llength $unrouted] == 0}] \
    "$routable nets with two pins or more, [llength $unrouted] without wires [first $unrouted]"
items unrouted $unrouted

# The router's own checker, over the whole block or, for a planted fault,
# over one area given in um
set drc_area {}
if {[info exists ::env(CHECK_DRC_AREA)] && $::env(CHECK_DRC_AREA) ne ""} {
    set drc_area [list -box [lmap value $::env(CHECK_DRC_AREA) { expr {round($value * $dbu)} }]]
}
set drc_file $work/check_routed_drc.rpt
drt::check_drc -output_file $drc_file -marker_name check_routed {*}$drc_area
set category [$block findMarkerCategory check_routed]
if {$category eq "NULL" || $category eq ""} {
    verdict "router drc" 0 "the checker left no markers to count" routed-drc
} else {
    set markers [$category getMarkerCount]
    verdict "router drc" [expr {$markers == 0}] "$markers violations[expr {[llength $drc_area] ? " in $::env(CHECK_DRC_AREA)" : ""}], listed in [file tail $drc_file]" routed-drc
}

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

# Extraction refuses a layout with shorts, which the router's check above
# has already counted under its own key. Slack is then only shown from
# placement estimates and cannot pass.
set parasitics extracted
foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        set parasitics "placement estimate, not extracted"
        verdict "extraction" 0 "stopped at the $corner corner ($message, see the log)" routed-drc
        break
    }
    write_spef $work/check_routed_$corner.spef
}
if {$parasitics eq "extracted"} {
    verdict "extraction" 1 "both corners extracted" routed-drc
    foreach corner {slow fast} {
        read_spef -corner $corner $work/check_routed_$corner.spef
        file delete $work/check_routed_$corner.spef
    }
} else {
    source $::env(PLATFORM_RC)
    estimate_parasitics -placement
}

proc worst_end {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return "none" }
    get_full_name [get_property $path endpoint]
}

foreach {check side key} {setup max routed-setup hold min routed-hold} {
    set negative 0
    set detail {}
    foreach corner {slow fast} {
        set worst [worst_slack -$side -scene $corner]
        if {$worst < 0} { set negative 1 }
        lappend detail [format "%s %.3f ns at %s" $corner $worst [worst_end $side $corner]]
    }
    verdict "$check slack" [expr {!$negative && $parasitics eq "extracted"}] "[join $detail {, }] ($parasitics)" $key
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# A row of the project's own under which nothing fails is noted, as in the
# other own checks, and a row that no check here reads fails
dict for {key state} $pending {
    if {![string match routed-* $key]} continue
    if {$state eq "met"} {
        set note [format "NOTE %-24s %s is listed, but its check passes" "pending row" $key]
        puts $note
        puts $report $note
    }
    if {$state eq "unused"} { verdict "pending row" 0 "$key is listed, but no check here has that key" }
}

set line "$passed passed, $failed failed"
puts $report "$opened open on the pending list"
puts "$opened open on the pending list"
puts $line
puts $report $line
close $report
if {$failed} { exit 1 }
