# ===========================================================================
# cell_changes.tcl : parasitics and cell changes of an ECO on a routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's rules at their maximum go with the slow corner and at their
# minimum with the fast one. Extraction refuses a layout with shorts, so
# such a route is timed on estimates from its global routes, as in the final
# stage. Returns where the parasitics came from.
proc load_parasitics {spef_prefix} {
    foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
        if {[catch {extract_parasitics -ext_model_file $rules} message]} {
            estimate_parasitics -global_routing
            return "estimated from the global routes, because extraction stopped ($message, see the log)"
        }
        write_spef ${spef_prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
    return extracted
}

# ---------------------------------------------------------------------------
# Snapshots of the cells
# ---------------------------------------------------------------------------

# Master, place, orientation and the net of each pin, by instance name
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

# Sorts the instances into added, resized, moved, rewired and removed, and
# collects the nets whose pins changed or moved
proc compare_snapshots {before after} {
    set changes [dict create added {} resized {} moved {} rewired {} removed {} nets {}]
    set nets [dict create]
    dict for {name cell} $after {
        lassign $cell master place orient pin_nets
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            foreach net $pin_nets { dict set nets $net 1 }
            continue
        }
        lassign [dict get $before $name] old_master old_place old_orient old_nets
        if {$master ne $old_master} {
            set kind resized
        } elseif {$place ne $old_place || $orient ne $old_orient} {
            set kind moved
        } elseif {$pin_nets ne $old_nets} {
            set kind rewired
        } else {
            continue
        }
        dict lappend changes $kind $name
        if {$kind eq "rewired"} {
            # Only the nets of the pins that changed net
            foreach net $pin_nets old_net $old_nets {
                if {$net ne $old_net} { dict set nets $net 1; dict set nets $old_net 1 }
            }
        } else {
            foreach net [concat $pin_nets $old_nets] { dict set nets $net 1 }
        }
    }
    dict for {name cell} $before {
        if {[dict exists $after $name]} continue
        dict lappend changes removed $name
        foreach net [lindex $cell 3] { dict set nets $net 1 }
    }
    dict unset nets ""
    dict set changes nets [dict keys $nets]
    return $changes
}

# Unchanged cells are locked, so that the placer moves only the named
# cells, and the routed wires of the rest stay valid (route_finish.tcl)
proc place_changed {block names} {
    place_only $block $names 1
}

# A wire that ends on a pin that moved or changed is taken out whole, and
# the global router then routes that net anew. Returns the count.
proc destroy_wires {block names} {
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}
