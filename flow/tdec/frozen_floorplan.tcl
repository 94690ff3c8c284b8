# ===========================================================================
# frozen_floorplan.tcl : a netlist on the base revision's floorplan
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/scan_cells.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set base_def $::env(FLOW_BASE_DEF)

# ---------------------------------------------------------------------------
# Floorplan statements of the base DEF
# ---------------------------------------------------------------------------

# The reader's floorplan mode takes the die, rows, tracks, pins, blockages
# and the places of known components, but it also rewires the nets that the
# netlist shares with the base. The copy that it reads therefore holds no
# nets and, of the components, the macros alone. The base's taps are made
# below, and its standard cells, which the netlist replaces, are left out.
set copy_def [file join [file dirname $::env(FLOW_OUTPUT)] frozen_start.def]
set source   [open $base_def r]
set target   [open $copy_def w]

set section   ""
set statement ""
set kept      {}
set taps      {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;} $line -> name]} {
        set section $name
        set kept {}
        continue
    }
    if {$section ne "" && [regexp "^\\s*END $section\\s*\$" $line]} {
        if {$section in {COMPONENTS PINS}} {
            puts $target "$section [llength $kept] ;"
            foreach item $kept { puts $target $item }
            puts $target "END $section"
        }
        set section ""
        continue
    }
    if {$section eq ""} {
        puts $target $line
        continue
    }
    if {$section in {NETS SPECIALNETS}} continue

    append statement $line "\n"
    if {![regexp {;\s*$} $line]} continue
    set words [regexp -all -inline {\S+} $statement]
    set name  [lindex $words 1]

    # Supply pins come with the grid, which the grid stage builds
    if {$section eq "PINS"} {
        if {![regexp {\+\s+SPECIAL\M} $statement]} {
            if {[$block findBTerm $name] eq "NULL"} { error "the base has pin $name, which the netlist does not have" }
            lappend kept [string trimright $statement]
        }
    } elseif {[regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
        set master_name [lindex $words 2]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "the base places $name as $master_name, which no library holds" }
        if {[$master isBlock]} {
            if {[$block findInst $name] eq "NULL"} { error "the base places macro $name, which the netlist does not have" }
            lappend kept [string trimright $statement]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            lappend taps [list $name $master $x $y $orient]
        }
    }
    set statement ""
}
close $source
close $target

read_def -floorplan_initialize $copy_def

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

foreach tap $taps {
    lassign $tap name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setSourceType DIST
}

# ---------------------------------------------------------------------------
# Margin at the keep-out
# ---------------------------------------------------------------------------

# Cells placed against the keep-out's obstructions left router violations
# in every final-revision layout (R89 one, R98 two, R101 five), all on met1
# and met2 pins hemmed in at its west and north edges. The final revision
# keeps its cells six sites from the west edge and two rows from the north
# edge.
set keep_out_margin_x [expr {6 * $site_width}]
set keep_out_margin_y [expr {2 * $row_height}]
set keep_out_x0 [expr {round(([lindex $frozen_outline 0] - $keep_out_size) * $dbu)}]
set keep_out_y1 [expr {round($keep_out_size * $dbu)}]
set band_x0     [expr {$keep_out_x0 - round($keep_out_margin_x * $dbu)}]
set band_x1     [expr {round([lindex $frozen_outline 0] * $dbu)}]
set band_y1     [expr {$keep_out_y1 + round($keep_out_margin_y * $dbu)}]

# The taps in the band stay, so each row's part of the band is blocked
# between them. A gap before a tap that is narrower than the kit's nwell
# spacing (1.27 um, rule nwell.2a) is left open: blocked, it would stay
# empty after fill, between two cells' nwells.
set least_gap [expr {round(1.27 * $dbu)}]
set band_taps {}
foreach tap [$block getInsts] {
    if {[[$tap getMaster] getName] ne $tap_cell} continue
    set tap_box [$tap getBBox]
    if {[$tap_box yMin] >= $band_y1 || [$tap_box xMax] <= $band_x0} continue
    lappend band_taps [list [$tap_box yMin] [$tap_box xMin] [$tap_box xMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_y1 || [$box xMax] <= $band_x0} continue
    set x_end [expr {[$box yMin] < $keep_out_y1 ? min($keep_out_x0, [$box xMax]) : min($band_x1, [$box xMax])}]
    set edges {}
    foreach tap $band_taps {
        lassign $tap tap_y tap_x0 tap_x1
        if {$tap_y != [$box yMin] || $tap_x0 >= $x_end} continue
        lappend edges [list $tap_x0 $tap_x1]
    }
    set x $band_x0
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge tap_x0 tap_x1
        if {$tap_x0 - $x >= $least_gap} { odb::dbBlockage_create $block $x [$box yMin] $tap_x0 [$box yMax] }
        set x [expr {max($x, $tap_x1)}]
    }
    if {$x_end > $x} { odb::dbBlockage_create $block $x [$box yMin] $x_end [$box yMax] }
}

# ---------------------------------------------------------------------------
# Pins and macros as the base has them
# ---------------------------------------------------------------------------

# Fixed pins are left alone by the pin placement of the grid stage, which
# then has no pin of its own to place.
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            $bpin setPlacementStatus FIRM
            set placed 1
        }
    }
    if {$placed} { incr pin_count } else { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in the base: [lrange $unplaced 0 9]"
}

set loose {}
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} { lappend loose [$inst getName] }
    $inst setPlacementStatus FIRM
    incr macro_count
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $loose]} {
    error "[llength $loose] macros have no place in the base: [lrange $loose 0 9]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Utilization as the outline derivation counts it: cell area after scan
# replacement over the core less the SRAMs and the keep-out
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[is_flip_flop [$master getName]]} { set master [scan_twin [$master getName]] }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area - $keep_out_size * $keep_out_size}]

set report [open $::env(FLOW_REPORTS)/frozen_floorplan.txt w]
puts $report "Base floorplan $base_def"
puts $report ""
puts $report [format "%-34s %8.2f x %8.2f um" "Die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-34s %8.2f x %8.2f um" "Core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "%-34s %12d" "Rows" [llength [$block getRows]]]
puts $report [format "%-34s %12d" "Macros" $macro_count]
puts $report [format "%-34s %12d" "Signal pins, fixed" $pin_count]
puts $report [format "%-34s %12d" "Blockages" [llength [$block getBlockages]]]
puts $report [format "%-34s %12d" "Layer obstructions" [llength [$block getObstructions]]]
puts $report [format "%-34s %12d" "Taps" [llength $taps]]
puts $report ""
puts $report [format "%-34s %12d" "Standard cells" $cell_count]
puts $report [format "%-34s %12.0f um2" "Cell area A after scan replacement" $cell_area]
puts $report [format "%-34s %12.0f um2" "Free core" $free_area]
puts $report [format "%-34s %12.1f %%" "Starting utilization" [expr {100.0 * $cell_area / $free_area}]]
close $report

source flow/common/save.tcl
