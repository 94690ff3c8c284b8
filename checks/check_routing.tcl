# ===========================================================================
# check_routing.tcl : keep-out and layer targets of the routed block
# ===========================================================================

source $::env(FLOW_CONFIG)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failed 0
set passed 0

proc verdict {name ok detail} {
    global report failed passed
    set line [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    puts $report $line
    if {$ok} { incr passed } else { incr failed }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc box_of {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set top_signal_layer_spec met4
set top_level [[$tech findLayer $top_signal_layer_spec] getRoutingLevel]

lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set keep_out [list [expr {$core_x1 - $keep_out_size}] $core_y0 $core_x1 [expr {$core_y0 + $keep_out_size}]]

# Top routing level that a via of a routed or a special wire reaches
proc via_level {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    [$via getTopLayer] getRoutingLevel
}

proc add_length {table_name layer value} {
    upvar 1 $table_name table
    if {[dict exists $table $layer]} { set value [expr {[dict get $table $layer] + $value}] }
    dict set table $layer $value
}

proc length_of {table layer} {
    expr {[dict exists $table $layer] ? [dict get $table $layer] : 0.0}
}

# ---------------------------------------------------------------------------
# Keep-out cells
# ---------------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $keep_out] > 0} { lappend inside [$inst getName] }
}
verdict "keep-out cells" [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

# ---------------------------------------------------------------------------
# Wires and vias
# ---------------------------------------------------------------------------

# Routed segments count their centre lines and special wires their drawn
# length
set signal_inside  {}
set special_inside {}
set high_signals   {}
set signal_length  [dict create]
set special_length [dict create]
set signal_vias    0
set special_vias   0

set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

foreach net [$block getNets] {
    set name  [$net getName]
    set power [expr {[$net getSigType] in {POWER GROUND}}]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [box_of [$shape getBox]]
                if {[$shape isVia]} {
                    incr signal_vias
                    set level [via_level $shape]
                    set kind via
                } else {
                    set layer [$shape getTechLayer]
                    set level [$layer getRoutingLevel]
                    set kind [$layer getName]
                    add_length signal_length $kind [um [$shape getLength]]
                }
                if {[overlap $box $keep_out] > 0} { lappend signal_inside "$name:$kind" }
                if {!$power && $level > $top_level} { lappend high_signals "$name:$kind" }
            }
        }
    }

    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set box [box_of $shape]
            if {[$shape isVia]} {
                incr special_vias
                set level [via_level $shape]
                set kind via
            } else {
                set layer [$shape getTechLayer]
                set level [$layer getRoutingLevel]
                set kind [$layer getName]
                lassign $box x0 y0 x1 y1
                add_length special_length $kind [expr {max($x1 - $x0, $y1 - $y0)}]
            }
            if {[overlap $box $keep_out] > 0} { lappend special_inside "$name:$kind" }
            if {!$power && $level > $top_level} { lappend high_signals "$name:$kind" }
        }
    }
}

set pins_inside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[overlap [box_of $shape] $keep_out] > 0} { lappend pins_inside [$bterm getName] }
        }
    }
}

# An unrouted DEF would pass every wire target below, so it fails here
set signal_total [tcl::mathop::+ 0.0 {*}[dict values $signal_length]]
verdict "signal routing" [expr {$signal_total > 0}] [format "%.0f um of signal wire, %d vias" $signal_total $signal_vias]

verdict "keep-out signal wires" [expr {[llength $signal_inside] == 0}] \
    "[llength $signal_inside] shapes inside [lrange $signal_inside 0 4]"
verdict "keep-out special wires" [expr {[llength $special_inside] == 0}] \
    "[llength $special_inside] shapes inside [lrange $special_inside 0 4]"
verdict "keep-out pins" [expr {[llength $pins_inside] == 0}] \
    "[llength $pins_inside] pin shapes inside [lrange $pins_inside 0 4]"
verdict "signal layers" [expr {[llength $high_signals] == 0}] \
    "[llength $high_signals] signal shapes above $top_signal_layer_spec [lrange $high_signals 0 4]"

# ---------------------------------------------------------------------------
# Wire length by layer
# ---------------------------------------------------------------------------

puts $report ""
puts $report [format "Keep-out %.1f to %.1f um in x, %.1f to %.1f um in y" \
    [lindex $keep_out 0] [lindex $keep_out 2] [lindex $keep_out 1] [lindex $keep_out 3]]
puts $report ""
puts $report [format "%-8s %14s %14s" Layer "Signal um" "Special um"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    puts $report [format "%-8s %14.0f %14.0f" $name \
        [length_of $signal_length $name] [length_of $special_length $name]]
}
puts $report [format "%-8s %14d %14d" Vias $signal_vias $special_vias]
puts $report ""

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set line "$passed passed, $failed failed"
puts $line
puts $report $line
close $report
if {$failed} { exit 1 }
