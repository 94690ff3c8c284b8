# ===========================================================================
# check_clocks.tcl : clock insertion delay and skew after the tree
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

read_liberty $::env(SLOW_LIB)
foreach view $::env(RUNTIME_LIBS) {
    read_liberty $view
}

source $::env(FLOW_CONFIG)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A clock-tree database has no routed wires, so its nets are timed on
# placement estimates. Clock wires are priced on every layer of the flow's
# clock range, because the platform prices them on met3 alone, which the
# trunks on met4 do not use.
lassign [split $clock_layers -] lowest highest
set tech [[ord::get_db] getTech]
set clock_wire_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $lowest] getRoutingLevel] && $level <= [[$tech findLayer $highest] getRoutingLevel]} {
        lappend clock_wire_layers [$layer getName]
    }
}
source $::env(PLATFORM_RC)
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

set report [open $::env(CHECK_REPORT) w]
set failed 0
set opened 0
set passed 0

source checks/pending.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set skew_limit_spec 0.3
set judged_clock    core_clk
set clocks          {core_clk hclk}

# ---------------------------------------------------------------------------
# Sink arrivals
# ---------------------------------------------------------------------------

# Early and late arrival of the clock's rising source edge at a pin, on
# whichever transition it reaches the pin with
proc edge_arrival {pin clock} {
    set text [capture {report_arrival -digits 6 $pin}]
    set head "($clock ^) "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    set fields [string range $text [expr {$at + [string length $head]}] end]
    if {[scan $fields "r %f:%f" early late] == 2} { return [list $early $late] }
    if {[scan $fields "r ---:--- f %f:%f" early late] == 2} { return [list $early $late] }
    return {}
}

# The printed output of a report command
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} { error $message }
    return $text
}

# The first number before a label in one clock's part of a report, or an
# empty string
proc report_figure {text clock label} {
    set current {}
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> current]} continue
        if {$current eq $clock && [regexp "^ *(-?\[0-9.\]+) +$label" $line -> value]} { return $value }
    }
    return ""
}

# report_clock_skew fails when given -clocks, so every clock is reported
# at once and the report is split by clock
set latency_text [capture {report_clock_latency -digits 3}]
set setup_text   [capture {report_clock_skew -setup -digits 3}]
set hold_text    [capture {report_clock_skew -hold -digits 3}]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}

set table {}

foreach clock $clocks {
    set rows {}
    set untimed {}
    set macro_pins 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set is_macro [[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]
        if {$is_macro} { incr macro_pins }
        set times [edge_arrival $pin $clock]
        if {![llength $times]} {
            lappend untimed $name
            continue
        }
        lassign $times early late
        lappend rows [list [expr {($early + $late) / 2}] $early $late $is_macro $name]
    }
    verdict "$clock sinks" [expr {[llength $rows] > 0 && [llength $untimed] == 0}] \
        "[llength $rows] clock pins timed, [llength $untimed] without an arrival [lrange $untimed 0 3]"
    if {![llength $rows]} continue

    set rows     [lsort -real -index 0 $rows]
    set earliest [lindex $rows 0]
    set latest   [lindex $rows end]
    set nominal  [lmap row $rows { lindex $row 0 }]
    set mean     [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    set spread   [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set late_max [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    set macro_times [lmap row $rows { if {[lindex $row 3]} { lindex $row 0 } else continue }]
    if {[llength $macro_times]} {
        set macro_range [format "%9.3f %9.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    } else {
        set macro_range [format "%9s %9s" - -]
    }

    set ocv_skew   [report_figure $latency_text $clock skew]
    set setup_skew [report_figure $setup_text $clock "setup skew"]
    set hold_skew  [report_figure $hold_text $clock "hold skew"]
    verdict "$clock skew reports" [expr {$ocv_skew ne "" && $setup_skew ne "" && $hold_skew ne ""}] \
        "latency skew '$ocv_skew', setup skew '$setup_skew', hold skew '$hold_skew'"

    lappend table [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %6d %s %9.3f %9s %9s %9s" \
        $clock [llength $rows] [lindex $earliest 0] $mean [lindex $latest 0] $spread \
        $macro_pins $macro_range $late_max $ocv_skew $setup_skew $hold_skew]
    set summary($clock) [format "spread %.3f ns over %d sinks, earliest %s at %.3f, latest %s at %.3f" \
        $spread [llength $rows] [lindex $earliest 4] [lindex $earliest 0] [lindex $latest 4] [lindex $latest 0]]
    set spreads($clock) $spread
    set macro_sinks($clock) $macro_pins
}

puts $report ""
puts $report "Parasitics: placement estimates, clock wires on $clock_wire_layers"
puts $report ""
puts $report "Arrivals in ns of the rising edge at the slow corner. Min, mean, max, spread"
puts $report "and the SRAM columns are nominal, the late maximum carries the derate, and"
puts $report "the last three are the timer's latency skew and path skews."
puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s %9s %6s %9s %9s %9s %9s %9s %9s" \
    Clock Sinks Min Mean Max Spread SRAMs "SRAM min" "SRAM max" "Late max" Latency Setup Hold]
puts $report [join $table \n]
puts $report ""

# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

# Every SRAM has both clock pins on the core tree
if {[info exists macro_sinks($judged_clock)]} {
    verdict "$judged_clock SRAM pins" [expr {$macro_sinks($judged_clock) == 2 * $macro_count && $macro_count > 0}] \
        "$macro_sinks($judged_clock) SRAM clock pins on the clock, $macro_count macros"
} else {
    verdict "$judged_clock SRAM pins" 0 "no sinks of $judged_clock were timed"
}

# The skew judged is the spread of the nominal arrivals, the midpoint of
# early and late, because the derates of the constraints are symmetric. The
# latency and path skews of the timer add OCV over the whole insertion delay
# and the clock uncertainty, which the slack of every path already carries.
if {[info exists spreads($judged_clock)]} {
    verdict "$judged_clock skew" [expr {$spreads($judged_clock) <= $skew_limit_spec}] \
        "$summary($judged_clock), limit $skew_limit_spec ns" clock-skew
} else {
    verdict "$judged_clock skew" 0 "no arrivals of $judged_clock"
}
foreach clock $clocks {
    if {$clock ne $judged_clock && [info exists summary($clock)]} {
        puts $report "INFO $clock $summary($clock)"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set line "$passed passed, $failed failed, $opened open on the pending list"
puts $line
puts $report $line
close $report
if {$failed} { exit 1 }
