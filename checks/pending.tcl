# ===========================================================================
# pending.tcl : the project's own rows of the pending list
# ===========================================================================

# Keys without a colon belong to the project's own checks. A verdict under
# such a key that fails is reported OPEN and does not fail the check.
set pending_keys {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {[string first : $key] < 0} { lappend pending_keys $key }
    }
    close $channel
}

proc verdict {name ok detail {key ""}} {
    global report failed passed opened pending_keys
    set state [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok && $key ne "" && $key in $pending_keys} { set state OPEN }
    set line [format "%-4s %-28s %s" $state $name $detail]
    puts $line
    puts $report $line
    switch $state {
        PASS { incr passed }
        FAIL { incr failed }
        OPEN { incr opened }
    }
    if {$ok && $key ne "" && $key in $pending_keys} {
        set note [format "NOTE %-28s passes, while the pending list still has %s" $name $key]
        puts $note
        puts $report $note
    }
}
