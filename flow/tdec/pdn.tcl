# ===========================================================================
# pdn.tcl : power grid and pins clear of its straps
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# met5 straps run over the whole block and are its supply pins. met4 straps
# stop at the macros, whose own met4 rings the met5 straps reach.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro \
                -orient {R0 R180 MX MY R90 R270 MXR90 MYR90} \
                -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The pins follow the grid, because a met2 pin on the north or south edge
# that lands on a met4 strap meets the strap's via stack to the edge row
# and shorts to it. Every strap is found on the grid and kept clear.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_clearance 2.0

set strap_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
            lappend strap_spans [list [$wire xMin] [$wire xMax]]
        }
    }
}
set strap_spans [lsort -unique $strap_spans]
if {![llength $strap_spans]} { error "the grid has no met4 strap" }

set strap_excludes {}
foreach span $strap_spans {
    lassign $span x0 x1
    set range [format "%.2f-%.2f" [expr {$x0 / double($dbu) - $strap_clearance}] [expr {$x1 / double($dbu) + $strap_clearance}]]
    lappend strap_excludes -exclude top:$range -exclude bottom:$range
}

# ---------------------------------------------------------------------------
# Frozen pins
# ---------------------------------------------------------------------------

# The requirements fix the pin positions at RTL freeze. Every signal pin but
# the scan inputs and outputs takes its shape and place from the frozen
# floorplan DEF, fixed, so that the pin placement below places those alone.
# They belong to no chain before the stitch stage, which moves them to their
# frozen places.
source flow/common/frozen_pins.tcl
place_frozen_pins $block $frozen_pins_def {^scan_(in|out)\[} 0

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set west_pins  [port_names {sym_* core_clk core_rst_n}]
set east_pins  [port_names {dec_*}]
set north_pins [port_names {h* irq}]
set south_pins [port_names {scan_*}]

# The AHB-Lite pins stand over the engine region, where the register block
# and frame control are placed, and not over the symbol columns, whose
# north channel would then draw the register block in
set engine_x 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match *u_dec_mem* [$inst getName]]} continue
    set engine_x [expr {max($engine_x, [[$inst getBBox] xMax] / double($dbu) + $channel_column)}]
}

set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:[format %.2f $engine_x]-[format %.2f [expr {$core_width - $channel_edge}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set corner [expr {$keep_out_size + $channel_edge}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
           -corner_avoidance $channel_edge \
           -exclude right:0-$corner \
           -exclude bottom:[expr {$core_width - $corner}]-$core_width \
           {*}$strap_excludes

source flow/common/save.tcl
