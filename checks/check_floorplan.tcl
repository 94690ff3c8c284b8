# ===========================================================================
# check_floorplan.tcl : floorplan, scan and layer targets of the placed block
# ===========================================================================

source $::env(FLOW_CONFIG)
source flow/common/scan_cells.tcl
source flow/common/units.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failed 0
set opened 0
set passed 0

source checks/pending.tcl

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

# The specification's figures, held against the flow's own settings
set target_utilization_spec 0.52
set target_aspect_spec      1.3
set keep_out_spec           200.0
set region_limit_spec       0.70
set final_growth_spec       0.08
set chain_count_spec        32
set top_signal_layer_spec   met4
set edge_channel_spec       40.0
set macro_channel_spec      40.0

verdict "settings utilization" [expr {$target_utilization == $target_utilization_spec}] "flow $target_utilization, target $target_utilization_spec"
verdict "settings aspect"      [expr {$aspect_ratio == $target_aspect_spec}] "flow $aspect_ratio, target $target_aspect_spec"
verdict "settings keep-out"    [expr {$keep_out_size == $keep_out_spec}] "flow $keep_out_size um, target $keep_out_spec um"
verdict "settings channels"    [expr {$channel_edge >= $edge_channel_spec && min($channel_pins, $channel_column) >= $macro_channel_spec}] \
    "flow $channel_edge, $channel_pins and $channel_column um, least $edge_channel_spec and $macro_channel_spec um"
verdict "settings regions"     [expr {$region_limit <= $region_limit_spec && $final_growth >= $final_growth_spec}] "flow limit $region_limit with growth $final_growth"
verdict "settings chains"      [expr {$scan_chain_count == $chain_count_spec}] "flow $scan_chain_count, target $chain_count_spec"
verdict "settings layers"      [string match *-$top_signal_layer_spec $signal_layers] "flow signal layers $signal_layers"

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
verdict "outline aspect" [expr {abs($aspect - $target_aspect_spec) <= 0.05}] [format "%.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

set keep_out [list [expr {$core_x1 - $keep_out_spec}] $core_y0 $core_x1 [expr {$core_y0 + $keep_out_spec}]]

# Cells that the layout adds are told by the names that repair and the
# flow's own trees give them
set added_pattern {^(rebuffer|split|wire|load_slew|max_cap|max_length|input|output|hold|clone|gpl_|place|scan_en_tree|reset_tree)}
set macros {}
set macro_area 0.0
set cell_area 0.0
set added_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $added_pattern [$inst getName]]} { set added_area [expr {$added_area + $area}] }
    }
}
set free_core [expr {$core_width * $core_height - $macro_area - $keep_out_spec * $keep_out_spec}]
set base_area [expr {$cell_area - $added_area}]
set utilization [expr {$base_area / $free_core}]
verdict "utilization" [expr {abs($utilization - $target_utilization_spec) <= 0.015}] \
    [format "A = %.0f um2 over %.0f um2 is %.1f%%, %.1f%% with %.0f um2 that layout added" \
        $base_area $free_core [expr {100 * $utilization}] [expr {100 * $cell_area / $free_core}] $added_area] \
    floorplan-utilization

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $keep_out] > 0} { lappend inside [$inst getName] }
}
verdict "keep-out cells" [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[overlap [box_of [$blockage getBBox]] $keep_out] >= $keep_out_spec * $keep_out_spec - 1} { set placement_blocked 1 }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[overlap [box_of [$obstruction getBBox]] $keep_out] >= $keep_out_spec * $keep_out_spec - 1} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set missing {}
foreach layer_name {met1 met2 met3 met4 met5} {
    if {$layer_name ni $blocked_layers} { lappend missing $layer_name }
}
verdict "keep-out blockages" [expr {$placement_blocked && [llength $missing] == 0}] "placement [expr {$placement_blocked ? "blocked" : "open"}], routing open on [expr {[llength $missing] ? $missing : "none"}]"

set wires_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [box_of $shape] $keep_out] > 0} { incr wires_inside }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[overlap [box_of [$shape getBox]] $keep_out] > 0} { incr wires_inside }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[overlap [box_of $shape] $keep_out] > 0} { incr wires_inside }
        }
    }
}
verdict "keep-out routing" [expr {$wires_inside == 0}] "$wires_inside wire or pin shapes inside"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc expected_side {name} {
    if {[regexp {^(sym_|core_clk$|core_rst_n$)} $name]} { return W }
    if {[regexp {^dec_} $name]} { return E }
    if {[regexp {^(scan_)} $name]} { return S }
    if {[regexp {^(h|irq$)} $name]} { return N }
    return ?
}

set wrong {}
set high {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set side ?
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box_of $shape] x0 y0 x1 y1
            if {$x0 <= $core_x0 + 0.01} { set side W } elseif {$x1 >= $core_x1 - 0.01} { set side E } \
            elseif {$y0 <= $core_y0 + 0.01} { set side S } elseif {$y1 >= $core_y1 - 0.01} { set side N }
            set layer [[$shape getTechLayer] getName]
            if {[[$shape getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal_layer_spec] getRoutingLevel]} {
                lappend high "[$bterm getName]:$layer"
            }
        }
    }
    if {$side ne [expected_side [$bterm getName]]} { lappend wrong "[$bterm getName]:$side" }
}
verdict "pin side" [expr {[llength $wrong] == 0}] "$pin_count pins, [llength $wrong] on the wrong edge [lrange $wrong 0 5]"
verdict "pin layers" [expr {[llength $high] == 0}] "[llength $high] pins above $top_signal_layer_spec [lrange $high 0 5]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

verdict "macro count" [expr {[llength $macros] == 13}] "[llength $macros] macros"

set outside {}
set off_grid {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend outside [$inst getName] }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { lappend off_grid [$inst getName] }
}
verdict "macro placement" [expr {[llength $outside] + [llength $off_grid] == 0}] "outside the core: [llength $outside], off the 5 nm grid: [llength $off_grid]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlap [box_of [$a getBBox]] [box_of [$b getBBox]]] > 0} { lappend overlaps "[$a getName]/[$b getName]" }
    }
}
verdict "macro overlap" [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

# Placed side of a macro pin, from its shapes in die coordinates
proc placed_side {inst pin_name} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set box [box_of [[$inst findITerm $pin_name] getBBox]]
    set gaps [list W [expr {[lindex $box 0] - $x0}] E [expr {$x1 - [lindex $box 2]}] \
                   S [expr {[lindex $box 1] - $y0}] N [expr {$y1 - [lindex $box 3]}]]
    lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

# Read data leaves north into the lane channel, and the read select faces
# the gap between the symbol columns or, for the banks, the engine region.
set wrong {}
foreach inst $macros {
    regsub -all {\\} [$inst getName] {} name
    set data   [placed_side $inst {dout1[0]}]
    set select [placed_side $inst csb1]
    if {[regexp {u_sym_mem_0} $name]} { set want {N E} } \
    elseif {[regexp {u_sym_mem_1} $name]} { set want {N W} } \
    elseif {[regexp {u_ext_mem} $name]} { set want {N E} } \
    else { set want [list $data E] }
    if {[list $data $select] ne $want || [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend wrong "$name:[$inst getOrient]"
    }
}
verdict "macro orientation" [expr {[llength $wrong] == 0}] "[llength $wrong] macros turned against the data flow [lrange $wrong 0 3]"

# Every SRAM edge carries pins, so a macro keeps a channel to every other
# macro, the core edge and the keep-out.
set narrow {}
set obstacles [list]
foreach inst $macros { lappend obstacles [list [$inst getName] [box_of [$inst getBBox]] $macro_channel_spec] }
lappend obstacles [list keep-out $keep_out $edge_channel_spec]
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    foreach {edge gap} [list W [expr {$x0 - $core_x0}] E [expr {$core_x1 - $x1}] S [expr {$y0 - $core_y0}] N [expr {$core_y1 - $y1}]] {
        if {$gap < $edge_channel_spec - 0.01} { lappend narrow [format "%s:%s %.1f" [$inst getName] $edge $gap] }
    }
    foreach obstacle $obstacles {
        lassign $obstacle other box least
        if {$other eq [$inst getName]} continue
        lassign $box bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $x1, $x0 - $bx1)}]
        set gap_y [expr {max($by0 - $y1, $y0 - $by1)}]
        if {$gap_x < 0 && $gap_y < 0} continue
        set gap [expr {$gap_x < 0 ? $gap_y : ($gap_y < 0 ? $gap_x : max($gap_x, $gap_y))}]
        if {$gap < $least - 0.01} { lappend narrow [format "%s/%s %.1f" [$inst getName] $other $gap] }
    }
}
verdict "macro channels" [expr {[llength $narrow] == 0}] "[llength $narrow] channels under their width [lrange $narrow 0 3]"

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Lanes are found from the macro names, and their regions from the macros
foreach inst $macros {
    regsub -all {\\} [$inst getName] {} name
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
        foreach {key value function} [list bottom $y0 min top $y1 max west $x0 min east $x1 max] {
            set row($lane,$key) [expr {[info exists row($lane,$key)] ? [tcl::mathfunc::$function $row($lane,$key) $value] : $value}]
        }
    }
}
set lanes [lsort -integer [lsort -unique [lmap key [array names row] { lindex [split $key ,] 0 }]]]
set lane_west [tcl::mathfunc::min {*}[lmap lane $lanes { set row($lane,west) }]]
set lane_east [tcl::mathfunc::max {*}[lmap lane $lanes { set row($lane,east) }]]
set last [lindex $lanes end]

set regions [list "front-end channel" [list $core_x0 $core_y0 $lane_west $core_y1] \
                  "south channel"     [list $lane_west $core_y0 $lane_east $row($last,bottom)]]
foreach lane $lanes {
    set above [expr {$lane == 0 ? $core_y1 : $row([expr {$lane - 1}],bottom)}]
    set below [expr {$lane == $last ? $core_y0 : $row($lane,bottom)}]
    lappend regions "lane $lane channel" [list $lane_west $row($lane,top) $lane_east $above]
    lappend regions "lane $lane engine"  [list $lane_east $below $core_x1 $above]
}

# The gaps between neighbouring macros of a row
foreach lane $lanes {
    set boxes {}
    foreach inst $macros {
        regsub -all {\\} [$inst getName] {} name
        if {[regexp "^g_lane\\\[$lane\\\]" $name]} { lappend boxes [box_of [$inst getBBox]] }
    }
    set boxes [lsort -real -index 0 $boxes]
    set gap 0
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        lappend regions "lane $lane gap $gap" [list [lindex $west 2] $row($lane,bottom) [lindex $east 0] $row($lane,top)]
        incr gap
    }
}

# Regions are budgeted, as the outline is, by the cells of the netlist after
# scan replacement. The final revision adds its cells to the subset trees,
# in proportion to where they stand.
set unit [assign_units $block {subset {\.u_subset_tree\.} other {.}}]
set subset_total 0.0
foreach inst $cells {
    if {[dict exists $unit $inst] && [dict get $unit $inst] eq "subset"} {
        set master [$inst getMaster]
        set subset_total [expr {$subset_total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set growth [expr {$final_growth_spec * $base_area}]

foreach {name box} $regions {
    set free [expr {[overlap $box $box] - [overlap $box $keep_out]}]
    foreach inst $macros { set free [expr {$free - [overlap $box [box_of [$inst getBBox]]]}] }
    set region_area($name) 0.0
    set region_all($name) 0.0
    set region_subset($name) 0.0
    set region_free($name) $free
}
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach {name box} $regions {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set region_all($name) [expr {$region_all($name) + $area}]
            if {[regexp $added_pattern [$inst getName]]} break
            set region_area($name) [expr {$region_area($name) + $area}]
            if {[dict exists $unit $inst] && [dict get $unit $inst] eq "subset"} {
                set region_subset($name) [expr {$region_subset($name) + $area}]
            }
            break
        }
    }
}
puts $report ""
puts $report [format "%-20s %12s %12s %12s %12s %8s %8s %8s" Region "Free um2" "Layout um2" "Base um2" "Final um2" "Layout" "Base" "Final"]
set full {}
foreach {name box} $regions {
    if {$region_free($name) <= 0} continue
    set final [expr {$region_area($name) + ($subset_total > 0 ? $growth * $region_subset($name) / $subset_total : 0)}]
    set base_share  [expr {$region_area($name) / $region_free($name)}]
    set final_share [expr {$final / $region_free($name)}]
    puts $report [format "%-20s %12.0f %12.0f %12.0f %12.0f %7.1f%% %7.1f%% %7.1f%%" $name $region_free($name) \
        $region_all($name) $region_area($name) $final [expr {100 * $region_all($name) / $region_free($name)}] \
        [expr {100 * $base_share}] [expr {100 * $final_share}]]
    if {$final_share >= $region_limit_spec} { lappend full [format "%s %.1f%%" $name [expr {100 * $final_share}]] }
}
puts $report ""
verdict "region utilization" [expr {[llength $full] == 0}] "[llength $full] regions at or over [expr {round(100 * $region_limit_spec)}]% in the final revision [lrange $full 0 3]" \
    floorplan-regions


# A first stage with a second stage behind it is a synchronizer. A one-stage
# reset retimer, whose input is already on its clock, has none.
proc is_synchronizer_stage {inst} {
    if {![is_first_stage $inst]} { return 0 }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers and clock gates
set clock_roots [dict create]
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set path {}
    set root ?
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        if {[dict exists $clock_roots $net]} { set root [dict get $clock_roots $net]; break }
        lappend path $net
        if {[llength [$net getBTerms]]} { set root [[lindex [$net getBTerms] 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[is_clock_gate [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [expr {[$inst findITerm $input] eq "NULL" ? "NULL" : [[$inst findITerm $input] getNet]}]
    }
    foreach visited $path { dict set clock_roots $visited $root }
    return $root
}

# Repair may put buffers and inverter pairs on scan paths, so a path is
# followed through both and its inversions are counted.
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $name]} { return {X 0} }
    if {[regexp {__(inv|clkinv|bufinv|clkinvlp)_} $name]} { return {Y 1} }
    return {}
}

# The next flip-flops of a chain, each as {instance inversions}
proc scan_successor {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[llength [set through [pass_through $inst]]]} {
            lassign $through output flip
            lappend found {*}[scan_successor [[$inst findITerm $output] getNet] [expr {$inverted ^ $flip}]]
        }
    }
    return $found
}

# The port that drives a net without inversion, back through buffers and
# inverter pairs
proc driving_port {net} {
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            if {$inverted} { return "" }
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set through [pass_through $inst]
        if {![llength $through]} { return "" }
        set inverted [expr {$inverted ^ [lindex $through 1]}]
        set net [[$inst findITerm A] getNet]
    }
}

# The ports behind a net, each as {port inversions}, through buffers and
# through the AND gate that holds scan_out low unless scan_en is high
proc output_ports {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list [$bterm getName] $inverted] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__and2_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
            && [driving_port [[$inst findITerm B] getNet]] eq "scan_en"} {
            lappend found {*}[output_ports [[$inst findITerm X] getNet] $inverted]
            continue
        }
        if {![llength [set through [pass_through $inst]]]} continue
        lassign $through output flip
        lappend found {*}[output_ports [[$inst findITerm $output] getNet] [expr {$inverted ^ $flip}]]
    }
    return $found
}

set plain_flops 0
set scan_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[is_flip_flop $name]} { incr plain_flops }
    if {[is_scan_flop $name]} { incr scan_flops }
}
verdict "scan replacement" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flip-flops, $plain_flops without scan"

set chain_faults {}
set visited [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count_spec} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set previous {}
    set ending {}
    while {1} {
        set next [scan_successor $net]
        if {[llength $next] == 0} {
            foreach port [output_ports $net] {
                lassign $port name inverted
                if {$name ne "scan_out\[$chain\]"} continue
                set ending $name
                if {$inverted} { lappend chain_faults "chain $chain is inverted before its output" }
            }
            break
        }
        if {[llength $next] > 1} { lappend chain_faults "chain $chain forks"; break }
        lassign [lindex $next 0] inst inverted
        if {$inverted} { lappend chain_faults "chain $chain is inverted before [$inst getName]" }
        if {[dict exists $visited $inst]} { lappend chain_faults "chain $chain loops"; break }
        dict set visited $inst $chain
        incr length
        lappend domains [clock_root [$inst findITerm CLK]]
        if {$previous ne "" && [is_synchronizer_stage $previous]} {
            if {[[$inst findITerm D] getNet] ne [[$previous findITerm Q] getNet]} {
                lappend chain_faults "chain $chain leaves [$previous getName] to another flip-flop"
            }
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$ending'" }
    if {$previous ne "" && [is_synchronizer_stage $previous]} {
        lappend chain_faults "chain $chain ends on the first stage [$previous getName]"
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} { lappend chain_faults "chain $chain mixes clocks $domains" }
    dict lappend lengths [lindex $domains 0] $length
    puts $report [format "chain %2d %-9s %6d flip-flops" $chain [lindex $domains 0] $length]
}
set unchained [expr {$scan_flops - [dict size $visited]}]
verdict "scan chains" [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "$chain_count_spec chains, $unchained flip-flops on none, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

set unbalanced {}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} { lappend unbalanced "$clock spread $spread" }
    lappend domain_summary "$clock [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
}
verdict "scan balance" [expr {[llength $unbalanced] == 0}] "[join $domain_summary {, }] [join $unbalanced {, }]"

# Every scan enable pin is reached from the port through buffers and
# inverter pairs alone
set unreached 0
set sce_count 0
foreach inst $cells {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} continue
    incr sce_count
    set net [$enable getNet]
    set inverted 0
    set found 0
    for {set step 0} {$net ne "NULL" && $step < 32} {incr step} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
            set found [expr {!$inverted}]
            break
        }
        set next "NULL"
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [set through [pass_through [$driver getInst]]]]} {
            set inverted [expr {$inverted ^ [lindex $through 1]}]
            set next [[[$driver getInst] findITerm A] getNet]
        }
        set net $next
    }
    if {!$found} { incr unreached }
}
verdict "scan enable" [expr {$unreached == 0 && $sce_count > 0}] "$sce_count scan enable pins, $unreached not reached from scan_en"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer_spec] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
verdict "signal layers" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal_layer_spec"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set line "$passed passed, $failed failed, $opened open on the pending list"
puts $line
puts $report $line
close $report
if {$failed} { exit 1 }
