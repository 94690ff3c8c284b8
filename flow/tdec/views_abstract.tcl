# ===========================================================================
# views_abstract.tcl : abstract and netlists of the routed block
# ===========================================================================

source flow/tdec/config.tcl

read_db $::env(FLOW_INPUT_DB)
set_thread_count $::env(FLOW_THREADS)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output $::env(VIEW_OUTPUT)

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# The keep-out is the hard placement blockage that reaches the die's
# southeast corner. The final revision's frozen floorplan adds hard
# blockages row by row in the keep-out's margin, west and north of it,
# which stay inside the die.
set die [$block getDieArea]
set keep_out {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} continue
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keep_out] != 1} { error "expected one hard blockage at the southeast corner for the keep-out, found [llength $keep_out]" }
lassign [lindex $keep_out 0] keep_x0 keep_y0 keep_x1 keep_y1

if {$keep_x1 - $keep_x0 != round($keep_out_size * $dbu) || $keep_y1 - $keep_y0 != round($keep_out_size * $dbu)} {
    error "hard blockage ($keep_x0 $keep_y0 $keep_x1 $keep_y1) is not the $keep_out_size um keep-out at the southeast corner"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer in use is obstructed over the whole die, and the keep-out is
# then cut out of each obstruction, so the chip can place the monitor there
# and route to it. The layout tool writes one rectangle a layer.
write_abstract_lef -bloat_occupied_layers $output/tdec.lef.full

set source [open $output/tdec.lef.full]
set lines [split [read $source] \n]
close $source

set keep_x0_um [regsub {\.?0+$} [format %.3f [expr {$keep_x0 / double($dbu)}]] {}]
set keep_y1_um [regsub {\.?0+$} [format %.3f [expr {$keep_y1 / double($dbu)}]] {}]
set in_obstruction 0
set cut 0
set written {}
foreach line $lines {
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {[string trim $line] eq "END"} { set in_obstruction 0 }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        || $x1 <= $keep_x0_um || $y0 >= $keep_y1_um} {
        lappend written $line
        continue
    }
    if {$x0 >= $keep_x0_um || $y1 <= $keep_y1_um} {
        error "obstruction $x0 $y0 $x1 $y1 does not reach across the keep-out"
    }
    lappend written "${indent}RECT  $x0 $keep_y1_um $x1 $y1 ;" "${indent}RECT  $x0 $y0 $keep_x0_um $keep_y1_um ;"
    incr cut
}
set abstract [open $output/tdec.lef w]
puts -nonewline $abstract [join $written \n]
close $abstract
file delete $output/tdec.lef.full
if {!$cut} { error "the abstract has no obstruction over the keep-out to cut" }
puts "Abstract: keep-out cut out of $cut obstructions"

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The netlist without supplies leaves out taps, fill and decaps, which have
# no logic. The one with supplies keeps them for LVS.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
    $output/tdec.v
write_verilog -include_pwr_gnd $output/tdec_pg.v
