# ===========================================================================
# scan_stitch.tcl : scan chains, scan enable and reset trees
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/scan_cells.tcl
source flow/common/fanout_tree.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flip-flops by clock domain
# ---------------------------------------------------------------------------

# The clock port behind a pin, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set path {}
    while {1} {
        if {$net eq "NULL"} { error "no clock port behind [[$iterm getInst] getName]" }
        if {[dict exists $clock_roots $net]} { set root [dict get $clock_roots $net]; break }
        lappend path $net
        if {[llength [$net getBTerms]]} { set root [[lindex [$net getBTerms] 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "no driver on the clock of [[$iterm getInst] getName]" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[is_clock_gate $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "[$inst getName] drives a clock pin and is no buffer or clock gate"
        }
    }
    foreach visited $path { dict set clock_roots $visited $root }
    return $root
}

set domain_flops [dict create core_clk {} hclk {}]
set scan_enable_pins {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_scan_flop $name]} {
        set clock [clock_root [$inst findITerm CLK]]
        if {![dict exists $domain_flops $clock]} { error "[$inst getName] is clocked by $clock" }
        dict lappend domain_flops $clock $inst
        lappend scan_enable_pins [$inst findITerm SCE]
    } elseif {[is_clock_gate $name]} {
        lappend scan_enable_pins [$inst findITerm SCE]
    }
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# A synchronizer's first stage may feed nothing but its second stage, so the
# pair is stitched as one link with the second stage right behind the first.
set follower [dict create]
foreach inst [$block getInsts] {
    if {![is_first_stage $inst]} continue
    set second {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend second [$iterm getInst] }
    }
    # A one-stage reset retimer has no second stage and links alone
    if {[llength $second] == 0} continue
    if {[llength $second] != 1} { error "[$inst getName] feeds [llength $second] second stages" }
    dict set follower $inst [lindex $second 0]
}
set followers [dict values $follower]

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Each domain is cut into vertical stripes of equal flip-flop count, one a
# chain. A chain climbs the west half of its stripe and comes back down the
# east half, so that both ends lie near the scan pins on the south edge.
proc order_stripe {links} {
    set sorted [lsort -integer -index 1 $links]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    concat $west $east
}

set chains {}
set first_chain 0
foreach {clock chain_count} [list core_clk [expr {$scan_chain_count - $scan_hclk_chains}] hclk $scan_hclk_chains] {
    set links {}
    foreach inst [dict get $domain_flops $clock] {
        if {$inst in $followers} continue
        set members [list $inst]
        if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
        lassign [inst_centre $inst] x y
        lappend links [list $members $x $y]
    }
    set total [llength [dict get $domain_flops $clock]]
    set links [lsort -integer -index 1 $links]

    # Chains get floor or ceiling of the mean. A pair that would overfill a
    # chain waits for the next one, and a single flip-flop takes its place.
    set pending $links
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
        set stripe {}
        set taken 0
        while {$taken < $size} {
            set at 0
            while {$taken + [llength [lindex $pending $at 0]] > $size} { incr at }
            set link [lindex $pending $at]
            set pending [lreplace $pending[set pending {}] $at $at]
            lappend stripe $link
            incr taken [llength [lindex $link 0]]
        }
        set order {}
        foreach link [order_stripe $stripe] { lappend order {*}[lindex $link 0] }

        # No chain ends on a first stage, whose output may feed nothing else
        if {[dict exists $follower [lindex $order end]]} {
            error "chain [expr {$first_chain + $chain}] ends on a first stage"
        }
        lappend chains [list [expr {$first_chain + $chain}] $clock $order]
    }
    incr first_chain $chain_count
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# Moves a pin to another net, also where either net is kept from repair
proc reconnect {pin net} {
    set old [$pin getNet]
    set kept_old [$old isDoNotTouch]
    set kept_new [$net isDoNotTouch]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $old setDoNotTouch $kept_old
    $net setDoNotTouch $kept_new
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# scan_out must stay low in the functional mode, so each chain's end passes
# an AND gate with scan_en ahead of the port buffer.
set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" Chain Clock Flops First Last]
foreach chain $chains {
    lassign $chain index clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        reconnect [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output buffer that held the port low now carries the chain's end
    set out_net [port_net "scan_out\[$index\]"]
    set driven 0
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [[$driver getMaster] getName]"
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        lassign [$driver getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        set enable_net [port_net scan_en]
        set kept [$enable_net isDoNotTouch]
        $enable_net setDoNotTouch 0
        [$gate findITerm B] connect $enable_net
        $enable_net setDoNotTouch $kept
        [$gate findITerm X] connect $gated
        lappend scan_enable_pins [$gate findITerm B]
        reconnect [$driver findITerm A] $gated
        set driven 1
    }
    if {!$driven} { error "scan_out\[$index\] has no driver" }

    puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ---------------------------------------------------------------------------
# Scan pins
# ---------------------------------------------------------------------------

# Each chain's ports take their frozen places on the south edge, below the
# chain's ends as the delivered base R110 has them; the final revision's
# frozen floorplan has them fixed already
source flow/common/frozen_pins.tcl
place_frozen_pins $block $frozen_pins_def {^scan_(in|out)\[} 1

# ---------------------------------------------------------------------------
# Scan enable and reset trees
# ---------------------------------------------------------------------------

set tree_master [$db findMaster $tree_buffer_cell]
set scan_en_net [port_net scan_en]
lassign [build_fanout_tree $scan_en_net $scan_enable_pins $tree_master $tree_fanout scan_en_tree] buffers depth

set report [open $::env(FLOW_REPORTS)/scan_chains.txt a]
puts $report ""
puts $report [format "%-34s %8s %8s %8s" Tree Sinks Buffers Levels]
puts $report [format "%-34s %8d %8d %8d" scan_en [llength $scan_enable_pins] $buffers $depth]

set index 0
foreach net [reset_nets $block $tree_threshold] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    lassign [build_fanout_tree $net $sinks $tree_master $tree_fanout reset_tree_$index] buffers depth
    puts $report [format "%-34s %8d %8d %8d" [$net getName] [llength $sinks] $buffers $depth]
    incr index
}
close $report

global_connect

source flow/common/save.tcl
