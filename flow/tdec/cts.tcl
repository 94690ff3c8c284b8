# ===========================================================================
# cts.tcl : clock trees, timing repair at two corners
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/paths.tcl
source flow/common/clock_report.tcl
source flow/common/scan_cells.tcl
source flow/common/fanout_tree.tcl
source flow/common/corners.tcl
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The builder would give the macros a tree of their own, balanced apart from
# the registers. Their clock pins are therefore taken off before the tree is
# built and joined afterwards to the leaf net of the registers on each port.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin_name is unconnected" }
        lappend macro_clocks [list $inst $pin_name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The skew limit leaves 0.05 ns of the 0.3 ns target to routing
set clock_root_cell    sky130_fd_sc_hd__clkbuf_16
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew     0.25

estimate_parasitics -placement
set_placement_padding -masters $tie_cell -left 1 -right 1

# The trees get no non-default rule here, because timing repair on ruled
# clock nets stops (ODB-0445). The trunks get theirs after repair.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_tree.tcl]} {
    source $::env(FLOW_HOOKS)/clock_tree.tcl
} else {
    clock_tree_synthesis \
        -root_buf $clock_root_cell \
        -buf_list $clock_buffer_cells \
        -apply_ndr none
}

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# The registers that a port's pins meet, through buffers of repair
proc port_registers {inst pin_pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
        set nets [list [$iterm getNet]]
        for {set level 0} {$level < 4 && ![llength $found]} {incr level} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    set master [[$cell getMaster] getName]
                    if {[is_scan_flop $master]} {
                        lappend found $cell
                    } elseif {[regexp {__(buf|bufbuf|clkbuf)_} $master]} {
                        foreach output [$cell getITerms] {
                            if {[$output isOutputSignal]} { lappend next [$output getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    lsort -unique $found
}

# A net whose clock comes from the port through clock buffers alone
proc is_free_clock {net port} {
    while {1} {
        if {[$net getName] eq $port} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

# Leaf nets of the free part of the tree, with the place of their driver
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_free_clock $net core_clk]} continue
    dict set leaves $net [inst_centre [$driver getInst]]
}

proc nearest_leaf {iterm leaves} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance inf
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The read clock joins the leaf of the capture registers where that leaf is
# free of clock gates. Every other SRAM clock pin joins the nearest free leaf.
set hang_report [open $reports/cts_sram_clocks.txt w]
puts $hang_report [format "%-40s %-5s %-9s  %s" Macro Pin Source "Leaf net"]
foreach entry $macro_clocks {
    lassign $entry inst pin_name root_name
    set iterm [$inst findITerm $pin_name]
    set leaf {}
    set source nearest
    if {$pin_name eq "clk1"} {
        set counts [dict create]
        foreach register [port_registers $inst dout1*] {
            dict incr counts [[$register findITerm CLK] getNet]
        }
        if {[dict size $counts]} {
            set shared [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
            if {[dict exists $leaves $shared]} {
                set leaf $shared
                set source capture
            }
        }
    }
    if {$leaf eq ""} { set leaf [nearest_leaf $iterm $leaves] }
    $iterm connect $leaf
    puts $hang_report [format "%-40s %-5s %-9s  %s" [$inst getName] $pin_name $source [$leaf getName]]
}
close $hang_report

# The SRAM pins load their leaves, which then come up to 0.3 ns late, so the
# standing tree is evened out once more, where the layout tool can
estimate_parasitics -placement
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_balance.tcl]} {
    source $::env(FLOW_HOOKS)/clock_balance.tcl
}

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the mode's
# constraints are read again once the tree stands
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_slack_summary $reports/cts_slack_tree.txt {slow fast}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold is repaired with margin because the fast corner's placement estimate
# runs ahead of extracted wires
set hold_margin 0.15

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------

# Tree nets that reach no register or macro get double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {__clk(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}

source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
write_slack_summary $reports/cts_slack.txt {slow fast}
write_clock_report  $reports/cts_clocks.txt {core_clk hclk} {slow fast}
write_worst_paths   $reports/cts_worst_paths.txt 15

report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/cts_hold_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/cts_hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set summary [open $reports/cts_summary.txt w]
puts $summary [format "%-24s %10d" "Trunk nets with the rule" $trunks]
set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts $summary [format "%-24s %10d" "Cells, taps aside" $cells]
puts $summary [format "%-24s %10.0f um2" "Cell area" $cell_area]
close $summary
