# ===========================================================================
# fanout_tree.tcl : buffer trees for nets of test and reset
# ===========================================================================

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items {pin x y} are cut into vertical stripes and then into groups of at
# most fanout along each stripe, so that each group lies close together.
proc group_by_place {items fanout} {
    set count [llength $items]
    set groups [expr {int(ceil(double($count) / $fanout))}]
    set stripes [expr {max(1, int(ceil(sqrt($groups))))}]
    set per_stripe [expr {int(ceil(double($count) / $stripes))}]
    set result {}
    set by_x [lsort -integer -index 1 $items]
    for {set first 0} {$first < $count} {incr first $per_stripe} {
        set stripe [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_stripe - 1}]]]
        for {set at 0} {$at < [llength $stripe]} {incr at $fanout} {
            lappend result [lrange $stripe $at [expr {$at + $fanout - 1}]]
        }
    }
    return $result
}

# The sinks of root are moved onto a tree of buffers, one at the middle of
# each group, until root drives no more than fanout of them. Repair may
# buffer the long nets of the upper levels later. Returns {buffers levels}.
proc build_fanout_tree {root sinks master fanout prefix} {
    set block [ord::get_db_block]
    $root setDoNotTouch 0
    set level {}
    foreach pin $sinks {
        lassign [inst_centre [$pin getInst]] x y
        lappend level [list $pin $x $y]
    }

    set depth 0
    set buffers 0
    while {[llength $level] > $fanout} {
        incr depth
        set next {}
        set index 0
        foreach group [group_by_place $level $fanout] {
            set net [odb::dbNet_create $block "${prefix}_net_${depth}_$index"]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item pin x y
                $pin disconnect
                $pin connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${depth}_$index"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set level $next
    }
    foreach item $level {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $root
    }
    list $buffers $depth
}

# Nets that reach at least count asynchronous set or clear pins
proc reset_nets {block count} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < $count} continue
        set resets 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr resets }
        }
        if {$resets >= $count} { lappend nets $net }
    }
    return $nets
}
