# ===========================================================================
# units.tcl : cell area by unit of the netlist
# ===========================================================================

# Registers and macros belong to the unit that their name starts with. Every
# other cell belongs to the first unit whose register or macro it feeds,
# found by a breadth-first walk back from all registers at once.
proc unit_of_name {name patterns} {
    regsub -all {\\} $name {} plain
    foreach {unit pattern} $patterns {
        if {[regexp $pattern $plain]} {
            return $unit
        }
    }
    return other
}

proc assign_units {block patterns} {
    set unit [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [is_flip_flop $name] || [is_scan_flop $name] || [is_clock_gate $name]} {
            dict set unit $inst [unit_of_name [$inst getName] $patterns]
            lappend queue $inst
        }
    }

    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set label [dict get $unit $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[dict exists $unit $source]} continue
                dict set unit $source $label
                lappend next $source
            }
        }
        set queue $next
    }
    return $unit
}
