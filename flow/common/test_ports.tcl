# ===========================================================================
# test_ports.tcl : the test ports free for limit repair
# ===========================================================================

# Both modes hold scan_en and scan_mode constant by case analysis, so the
# timer gives their trees no slew and limit repair leaves them alone, while
# sign-off judges the slew of every net. On R93, with scan_en free in the
# ECO stage and scan_mode held, sign-off still found 461 pins over the slew
# limit at ss, worst the select pins of the reset bypass multiplexers on
# the one inverted scan_mode net (2.595 ns against 0.75 ns).
#
# Freed, the ports start no timed path. scan_mode also selects, in each
# reset synchronizer, the port's reset in place of the synchronized one:
# the arc of the input that scan_mode selects is disabled, so that the
# functional mode's paths stay as under case analysis (freed alone, the
# port's reset was timed through them to every register, -2.15 ns on R95's
# route). The bypass is reached through buffers and inverters only; any
# other cell on the way stops the stage.
set test_ports {scan_en scan_mode}

proc free_test_ports {} {
    foreach port $::test_ports {
        unset_case_analysis [get_ports $port]
    }
    set_false_path -from [get_ports $::test_ports]
    disable_bypass_arcs scan_mode
}

# Walks the port's net through buffers and inverters; at each multiplexer
# select, disables the arc of the input that the port at 1 selects.
# Returns the number of multiplexers.
proc disable_bypass_arcs {port} {
    set block [ord::get_db_block]
    set net [$block findNet $port]
    if {$net eq "NULL"} { error "no net $port" }
    set level [list [list $net 0]]
    set muxes 0
    while {[llength $level]} {
        set next {}
        foreach entry $level {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master -> kind]} {
                    set flips [expr {$inverted ^ [string match *inv $kind]}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend next [list [$output getNet] $flips] }
                    }
                } elseif {[regexp {__diode_} $master]} {
                    continue
                } elseif {[regexp {__mux2i?_} $master] && $pin eq "S"} {
                    set selected [expr {$inverted ? "A0" : "A1"}]
                    set output   [expr {[string match *mux2i_* $master] ? "Y" : "X"}]
                    set_disable_timing -from $selected -to $output [get_cells [$inst getName]]
                    incr muxes
                } else {
                    error "$port reaches [$inst getName]/$pin ($master), which is no buffer, inverter or multiplexer select"
                }
            }
        }
        set level $next
    }
    if {$muxes == 0} { error "$port reaches no multiplexer select" }
    puts "Bypass multiplexers with the arc of $port's input disabled: $muxes"
    return $muxes
}
