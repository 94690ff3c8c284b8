# ===========================================================================
# scan_replace.tcl : swap every flip-flop for its scan twin
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/scan_cells.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The library's scan twins have two more pins, so each flip-flop is made
# anew under its own name. Until the chains are stitched, the scan input of
# each one reads its own output and the scan enable reads the port.
set flops [list]
foreach inst [$block getInsts] {
    if {[is_flip_flop [[$inst getMaster] getName]]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set twin   [scan_twin [[$inst getMaster] getName]]
    set pins   [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    [$scan_flop findITerm SCD] connect [dict get $pins Q]
    incr swapped
}

# ---------------------------------------------------------------------------
# Area after replacement
# ---------------------------------------------------------------------------

set cell_area 0.0
set cells 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[is_scan_flop [$master getName]]} { incr scan_flops }
    if {[is_clock_gate [$master getName]]} { incr clock_gates }
}

set report [open $::env(FLOW_REPORTS)/scan_replace.txt w]
puts $report [format "%-34s %12d" "Flip-flops swapped" $swapped]
puts $report [format "%-34s %12d" "Scan flip-flops" $scan_flops]
puts $report [format "%-34s %12d" "Clock gates" $clock_gates]
puts $report [format "%-34s %12d" "Standard cells, taps aside" $cells]
puts $report [format "%-34s %12.0f um2" "Cell area A" $cell_area]
close $report

source flow/common/save.tcl
