# ===========================================================================
# floorplan.tcl : outline, lane macros, pins, taps and blockages
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/scan_cells.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]

# ---------------------------------------------------------------------------
# Outline from the cell area after scan replacement
# ---------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[is_flip_flop [$master getName]]} {
        set twin [scan_twin [$master getName]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}

set keep_out_area [expr {$keep_out_size * $keep_out_size}]
set core_area     [expr {$cell_area / $target_utilization + $macro_area + $keep_out_area}]
set derived_width  [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {ceil($core_area / $derived_width / $row_height) * $row_height}]

# The die may not pass the area goal, so a larger derived core is cut back
# to the goal on the site and row grid, and utilization rises instead
set capped 0
if {$derived_width * $derived_height > $max_die_area} {
    set capped 1
    set derived_width  [expr {floor(sqrt($max_die_area * $aspect_ratio) / $site_width) * $site_width}]
    set derived_height [expr {floor($max_die_area / $derived_width / $row_height) * $row_height}]
}

# The outline follows A until the configuration freezes it
if {[info exists frozen_outline] && [llength $frozen_outline] == 2} {
    lassign $frozen_outline core_width core_height
} else {
    set core_width  $derived_width
    set core_height $derived_height
}

puts $report [format "%-34s %12d" "Standard cells" $cell_count]
puts $report [format "%-34s %12.0f um2" "Cell area A after scan replacement" $cell_area]
puts $report [format "%-34s %12.0f um2" "SRAM footprints" $macro_area]
puts $report [format "%-34s %12.0f um2" "Keep-out" $keep_out_area]
puts $report [format "%-34s %12.0f um2" "Core area A / util + macros" $core_area]
puts $report [format "%-34s %8.2f x %8.2f um%s" "Derived core" $derived_width $derived_height \
                  [expr {$capped ? ", cut back to the die area goal" : ""}]]
puts $report [format "%-34s %12.1f%%" "Utilization of the derived core" \
                  [expr {100.0 * $cell_area / ($derived_width * $derived_height - $macro_area - $keep_out_area)}]]
puts $report [format "%-34s %8.2f x %8.2f um" "Core used" $core_width $core_height]

initialize_floorplan -die_area "0 0 $core_width $core_height" \
                     -core_area "0 0 $core_width $core_height" \
                     -site $site_name
source $::env(TRACKS_TCL)

# ---------------------------------------------------------------------------
# Macro pin sides and orientations
# ---------------------------------------------------------------------------

# Side of the master's edge that holds most shapes of the pins matching pattern
proc pin_side {master pattern} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set count [dict create W 0 E 0 S 0 N 0]
    foreach mterm [$master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        set gaps [dict create W [$box xMin] E [expr {$width - [$box xMax]}] \
                              S [$box yMin] N [expr {$height - [$box yMax]}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr count $side
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

# Where a side of the master lands under each orientation
set turned {
    R0    {W W E E S S N N}
    MY    {W E E W S S N N}
    MX    {W W E E S N N S}
    R180  {W E E W S N N S}
    R90   {W S E N S E N W}
    R270  {W N E S S W N E}
    MXR90 {W S E N S W N E}
    MYR90 {W N E S S E N W}
}

# First orientation of the candidates that puts each named pin group on its side
proc orientation {master wanted candidates} {
    global turned
    foreach name $candidates {
        set map [dict get $turned $name]
        set fits 1
        foreach {pattern side} $wanted {
            if {[dict get $map [pin_side $master $pattern]] ne $side} { set fits 0 }
        }
        if {$fits} { return $name }
    }
    error "no orientation of [$master getName] puts $wanted"
}

# ---------------------------------------------------------------------------
# Macros by lane
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub -all {\\} [$inst getName] {} name
    if {[regexp {^g_lane\[(\d+)\]\.u_sym_mem_([01])\.u_sram$} $name -> lane half]} {
        set macro(sym,$lane,$half) $inst
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_ext_mem\.u_sram$} $name -> lane]} {
        set macro(ext,$lane) $inst
    } elseif {$name eq "u_dec_mem.u_sram"} {
        set macro(dec) $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}

set sym_master [$macro(sym,0,0) getMaster]
set ext_master [$macro(ext,0) getMaster]
set dec_master [$macro(dec) getMaster]
set sym_width  [expr {[$sym_master getWidth] / double($dbu)}]
set sym_height [expr {[$sym_master getHeight] / double($dbu)}]
set ext_width  [expr {[$ext_master getWidth] / double($dbu)}]
set ext_height [expr {[$ext_master getHeight] / double($dbu)}]
set dec_width  [expr {[$dec_master getWidth] / double($dbu)}]
set dec_height [expr {[$dec_master getHeight] / double($dbu)}]

# Read data leaves every lane macro to the north, into the channel above its
# row. The read port's select and most of its address pins lie on one side
# edge, which faces the gap between the symbol columns and, for the
# extrinsic bank, the engine region.
set read_data    {^dout1}
set read_select  {^csb1$}
set column_a_orient [orientation $sym_master [list $read_data N $read_select E] {R0 MY MX R180}]
set column_b_orient [orientation $sym_master [list $read_data N $read_select W] {R0 MY MX R180}]
set ext_orient      [orientation $ext_master [list $read_data N $read_select E] {R0 MY MX R180}]

# The decoded-bit memory keeps its read port toward the east pins. It is not
# turned, because a turned SRAM's met4 supply pins run along the met5 straps
# and the grid could not reach them.
set dec_orient      [orientation $dec_master [list $read_select E] {R0 MY MX R180}]

proc on_site {x} {
    global site_width
    expr {ceil($x / $site_width - 1e-6) * $site_width}
}

proc on_macro_grid {top} {
    global macro_grid_step macro_grid_offset
    expr {round(($top - $macro_grid_offset) / $macro_grid_step) * $macro_grid_step + $macro_grid_offset}
}

# Columns from the west edge after the front-end channel, in the order set
# by the configuration, with a pin channel between neighbours
set column_width [dict create sym_0 $sym_width sym_1 $sym_width ext $ext_width]
set x [on_site $front_end_width]
foreach column $lane_columns {
    set column_x($column) $x
    set x [on_site [expr {$x + [dict get $column_width $column] + $channel_column}]]
}
set last_column [lindex $lane_columns end]
set engine_x [expr {$column_x($last_column) + [dict get $column_width $last_column]}]

# Macro top edges on the grid, from above or below
proc grid_below {top} {
    global macro_grid_step macro_grid_offset
    expr {floor(($top - $macro_grid_offset) / $macro_grid_step + 1e-6) * $macro_grid_step + $macro_grid_offset}
}
proc grid_above {top} {
    global macro_grid_step macro_grid_offset
    expr {ceil(($top - $macro_grid_offset) / $macro_grid_step - 1e-6) * $macro_grid_step + $macro_grid_offset}
}

# Channel heights run from the north edge to the south edge, one more than
# the rows. The open one (*) takes the height left over: rows north of it
# stack down from the north edge and the others up from the south edge.
set open_channel [lsearch -exact $lane_channel_heights *]
set edge $core_height
for {set lane 0} {$lane < $open_channel} {incr lane} {
    set row_top($lane) [grid_below [expr {$edge - [lindex $lane_channel_heights $lane]}]]
    set row_bottom($lane) [expr {$row_top($lane) - $sym_height}]
    set edge $row_bottom($lane)
}
set edge 0.0
for {set lane [expr {$lane_count - 1}]} {$lane >= $open_channel} {incr lane -1} {
    set row_top($lane) [grid_above [expr {$edge + [lindex $lane_channel_heights [expr {$lane + 1}]] + $sym_height}]]
    set row_bottom($lane) [expr {$row_top($lane) - $sym_height}]
    set edge $row_top($lane)
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
    place_macro -macro_name [$macro(sym,$lane,0) getName] -location [list $column_x(sym_0) $row_bottom($lane)] \
                -orientation $column_a_orient -exact
    place_macro -macro_name [$macro(sym,$lane,1) getName] -location [list $column_x(sym_1) $row_bottom($lane)] \
                -orientation $column_b_orient -exact
    place_macro -macro_name [$macro(ext,$lane) getName] -location [list $column_x(ext) [expr {$row_top($lane) - $ext_height}]] \
                -orientation $ext_orient -exact
}

# The decoded-bit memory sits at the east edge, centred on the strip, so
# that the engines on either side lose equal room to it
set dec_x   [expr {floor(($core_width - $channel_edge - $dec_width) / $site_width) * $site_width}]
set strip_top    [expr {$open_channel == 0 ? $core_height : $row_bottom([expr {$open_channel - 1}])}]
set strip_bottom [expr {$open_channel == $lane_count ? 0.0 : $row_top($open_channel)}]
set strip_middle [expr {min(($strip_top + $strip_bottom) / 2, $core_height - $channel_edge - $dec_height / 2)}]
set dec_top [on_macro_grid [expr {$strip_middle + $dec_height / 2}]]
place_macro -macro_name [$macro(dec) getName] -location [list $dec_x [expr {$dec_top - $dec_height}]] \
            -orientation $dec_orient -exact

# Channel widths, each against its rule
set channels [list \
    "south edge"          [expr {$row_bottom([expr {$lane_count - 1}])}] $channel_edge \
    "north edge"          [expr {$core_height - $row_top(0)}]             $channel_edge \
    "west edge"           $column_x([lindex $lane_columns 0])             $channel_edge \
    "banks and dec"       [expr {$dec_x - $engine_x}]                      $channel_pins \
    "dec and east edge"   [expr {$core_width - $dec_x - $dec_width}]       $channel_edge]
foreach west [lrange $lane_columns 0 end-1] east [lrange $lane_columns 1 end] {
    lappend channels "$west and $east" [expr {$column_x($east) - $column_x($west) - [dict get $column_width $west]}] $channel_column
}
for {set lane 1} {$lane < $lane_count} {incr lane} {
    lappend channels "lanes [expr {$lane - 1}] and $lane" [expr {$row_bottom([expr {$lane - 1}]) - $row_top($lane)}] $channel_pins
}
set failed 0
puts $report ""
puts $report [format "%-24s %10s %10s" Channel "Width um" "Least um"]
foreach {name width least} $channels {
    puts $report [format "%-24s %10.2f %10.2f %s" $name $width $least [expr {$width < $least ? "FAIL" : ""}]]
    if {$width < $least} { set failed 1 }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The macros' LEF leaves parts of their inner met3 unobstructed, where the
# router would run wires over the array. Each macro gets a met3 obstruction
# inside its pins' reach, which is under 1.1 um.
set macro_inset [expr {round(2.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer met3] \
        [expr {[$box xMin] + $macro_inset}] [expr {[$box yMin] + $macro_inset}] \
        [expr {[$box xMax] - $macro_inset}] [expr {[$box yMax] - $macro_inset}]
}

puts $report ""
puts $report [format "%-36s %-6s %10s %10s %10s %10s" Macro Orient x0 y0 x1 y1]
foreach key [lsort [array names macro]] {
    set inst $macro($key)
    set box  [$inst getBBox]
    puts $report [format "%-36s %-6s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Keep-out at the southeast corner
# ---------------------------------------------------------------------------

set keep_out [list [expr {round(($core_width - $keep_out_size) * $dbu)}] 0 \
                   [expr {round($core_width * $dbu)}] [expr {round($keep_out_size * $dbu)}]]

# Rows are cut back to the keep-out edge, so that no tap lands inside it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keep_out 3] || [$box xMax] <= [lindex $keep_out 0]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set spacing [$row getSpacing]
    set sites  [expr {([lindex $keep_out 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

odb::dbBlockage_create $block {*}$keep_out
foreach layer_name {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keep_out
}

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------

# Soft blockages keep cells out of the gaps between columns, which the read
# and write pins of both macros need for their wires, and out of the mouths
# where a gap opens into the lane channels above and below.
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set above [expr {$lane == 0 ? $core_height : $row_bottom([expr {$lane - 1}])}]
    set below [expr {$lane == $lane_count - 1 ? 0.0 : $row_top([expr {$lane + 1}])}]
    foreach column [lrange $lane_columns 0 end-1] {
        set gap_x [expr {$column_x($column) + [dict get $column_width $column]}]
        set y0 [expr {max($below, $row_bottom($lane) - $mouth_depth)}]
        set y1 [expr {min($above, $row_top($lane) + $mouth_depth)}]
        set blockage [odb::dbBlockage_create $block [expr {round($gap_x * $dbu)}] [expr {round($y0 * $dbu)}] \
                          [expr {round(($gap_x + $channel_column) * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# The lane and edge channels carry the macros' pin wires along the rows.
# Cells that the placer spreads into them take those tracks and wire back
# to the engine region, so each channel but the open strip gets a soft
# blockage over the macro columns when the configuration asks for it.
if {$block_pin_channels} {
    for {set channel 0} {$channel <= $lane_count} {incr channel} {
        if {$channel == $open_channel} continue
        set y1 [expr {$channel == 0 ? $core_height : $row_bottom([expr {$channel - 1}])}]
        set y0 [expr {$channel == $lane_count ? 0.0 : $row_top($channel)}]
        set blockage [odb::dbBlockage_create $block [expr {round($column_x([lindex $lane_columns 0]) * $dbu)}] \
                          [expr {round($y0 * $dbu)}] [expr {round($engine_x * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
    # The west edge channel carries the symbol ports' wires and column A's
    # pin wires north and south to the strip. Beside the lane rows and the
    # channels between them it is blocked too: a cell there wires to the
    # engine region only along the channel, over those wires' tracks.
    set west_x1 [expr {round($column_x([lindex $lane_columns 0]) * $dbu)}]
    foreach {y0 y1} [list 0.0 $strip_bottom $strip_top $core_height] {
        if {$y1 <= $y0} continue
        set blockage [odb::dbBlockage_create $block 0 [expr {round($y0 * $dbu)}] $west_x1 [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# The strip holds the engine logic that the engine region cannot, and its
# wires run along the strip to the engine region. Soft blockage stripes
# across part of its width hold its cell density down, so that those wires
# find tracks among the cells.
if {$strip_stripe_width > 0.0 && $open_channel > 0 && $open_channel < $lane_count} {
    set strip_y0 $row_top($open_channel)
    set strip_y1 $row_bottom([expr {$open_channel - 1}])
    set x [expr {$column_x([lindex $lane_columns 0]) + $strip_stripe_pitch - $strip_stripe_width}]
    while {$x + $strip_stripe_width < $engine_x} {
        set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
                          [expr {round(($x + $strip_stripe_width) * $dbu)}] [expr {round($strip_y1 * $dbu)}]]
        $blockage setSoft
        set x [expr {$x + $strip_stripe_pitch}]
    }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Lane geometry
# ---------------------------------------------------------------------------

puts $report ""
puts $report [format "%-20s %10.2f" "Engine region x0" $engine_x]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    puts $report [format "Lane %d row %10.2f to %10.2f" $lane $row_bottom($lane) $row_top($lane)]
}
close $report
if {$failed} { error "a macro channel is narrower than its rule, see floorplan.txt" }

source flow/common/save.tcl
