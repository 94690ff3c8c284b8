# ===========================================================================
# antenna_pins.tcl : diodes at the pins that OpenROAD's antenna check names
# ===========================================================================

# Needs config.tcl (macro_halo, tie_cell) and route_finish.tcl (route_pass,
# remove_fill).
#
# Sign-off judges antennas by OpenROAD's check_antennas, which judges the
# metal that reaches an SRAM input against that pin. On R93 it named three
# nets at SRAM inputs (side-area ratios of 1,087 to 4,227 against 400)
# where the layout tool's own check counted one, and mended that one with a
# load gate, which the rule does not count. These rounds write the routed
# database as DEF, run OpenROAD's check on it (antenna_pins_check.tcl), put
# diodes beside each pin that it names, and route the touched nets again.

set antenna_pin_rounds   3
set antenna_diode_limit  16
set antenna_ratio_margin 1.2

# The kit's side-area rule with diodes, by layer: {area ratio ...} pairs of
# ANTENNADIFFSIDEAREARATIO from the technology LEF
proc diode_side_rules {lef} {
    set rules [dict create]
    set layer ""
    set in [open $lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
        if {[regexp {ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*)\)\s*;} $line -> points]} {
            set pairs {}
            foreach {- area ratio} [regexp -all -inline {\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)} $points] {
                lappend pairs $area $ratio
            }
            dict set rules $layer $pairs
        }
    }
    close $in
    return $rules
}

# ANTENNADIFFAREA of the diode cell's pin, from the cells' LEF
proc diode_diffusion_area {lef master} {
    set in [open $lef]
    set inside 0
    set area 0.0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set inside [expr {$name eq $master}] }
        if {$inside && [regexp {ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} { set area $value }
    }
    close $in
    if {$area <= 0.0} { error "$master has no diffusion area in $lef" }
    return $area
}

# Allowed ratio at a diode area, by the rule's points
proc allowed_ratio {pairs area} {
    set last_area  [lindex $pairs 0]
    set last_ratio [lindex $pairs 1]
    foreach {point_area point_ratio} $pairs {
        if {$area <= $point_area} {
            if {$point_area == $last_area} { return $point_ratio }
            return [expr {$last_ratio + ($area - $last_area) * ($point_ratio - $last_ratio) / ($point_area - $last_area)}]
        }
        set last_area  $point_area
        set last_ratio $point_ratio
    }
    return $last_ratio
}

# Diodes that bring the allowed ratio above the ratio found, with margin
proc diodes_needed {pairs ratio diode_area} {
    for {set count 1} {$count <= $::antenna_diode_limit} {incr count} {
        if {[allowed_ratio $pairs [expr {$count * $diode_area}]] >= $ratio * $::antenna_ratio_margin} { return $count }
    }
    return $::antenna_diode_limit
}

# OpenROAD's check on the database as it stands. Returns {net pin layer
# ratio} for each violation.
proc open_antenna_check {block prefix} {
    set def    $::env(FLOW_OUTPUT)_$prefix.def
    set report $::env(FLOW_REPORTS)/${prefix}_open_antennas.txt
    set log    $::env(FLOW_REPORTS)/${prefix}_open_antennas.log
    write_def $def
    set ::env(ANTENNA_DEF)    $def
    set ::env(ANTENNA_REPORT) $report
    file delete -force $report
    exec openroad -exit -no_splash flow/common/antenna_pins_check.tcl >& $log
    if {![file exists $report]} { error "OpenROAD's antenna check wrote no report (see $log)" }
    return [parse_open_antennas $report $log]
}

# The report lists each violating net with its pins, and for each layer the
# ratios found, each followed by the ratio that the rule allows, marked
# (VIOLATED) where it breaks. Every line is read: one that fits no form
# stops the stage.
proc parse_open_antennas {report log} {
    set violations {}
    set in [open $report]
    set net ""
    set pin ""
    set layer ""
    set found ""
    while {[gets $in line] >= 0} {
        set text [string trim $line]
        if {$text eq ""} continue
        if {[regexp {^Net:\s+(\S+)$} $text -> name]} {
            set net $name
        } elseif {[regexp {^Pin:\s+(\S+)(\s+\(\S+\))?$} $text -> name]} {
            set pin $name
        } elseif {[regexp {^Layer:\s+(\S+)$} $text -> name]} {
            set layer $name
        } elseif {[regexp {^(Partial|Cumulative) area ratio:\s+([0-9.eE+-]+)$} $text -> kind value]} {
            set found $value
        } elseif {[regexp {^Required ratio:\s+([0-9.eE+-]+)\s+\(([A-Za-z ]+)\)(\s+\(VIOLATED\))?$} $text -> allowed kind state]} {
            if {$state ne ""} {
                if {$net eq "" || $pin eq "" || $layer eq "" || $found eq ""} { error "violation without net, pin, layer or ratio: $text" }
                lappend violations [list $net $pin $layer $found]
            }
        } else {
            close $in
            error "line of OpenROAD's antenna report that fits no form: $text"
        }
    }
    close $in
    # Several ratios of one pin count once, at the highest
    set worst [dict create]
    foreach violation $violations {
        lassign $violation net pin layer ratio
        set key [list $net $pin]
        if {![dict exists $worst $key] || [lindex [dict get $worst $key] 1] < $ratio} {
            dict set worst $key [list $layer $ratio]
        }
    }
    set result {}
    dict for {key value} $worst { lappend result [concat $key $value] }
    # The log's count of pins must agree
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp {Found (\d+) pin violations} $text -> pins]} { error "OpenROAD's antenna check gave no count of pins (see $log)" }
    if {$pins != [llength $result]} { error "OpenROAD's antenna check counted $pins pins, its report holds [llength $result]" }
    return $result
}

# A net or instance by the report's name, which keeps or drops the escapes
# of bus brackets as the DEF does
proc find_by_report_name {block kind name} {
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
        set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
        if {$object ne "NULL"} { return $object }
    }
    error "no $kind $name of OpenROAD's antenna report in the database"
}

# Puts count diodes on net beside the pin, unplaced, and returns their names
proc add_pin_diodes {block pin_name net count index} {
    set diode_master [[ord::get_db] findMaster $::diode_cell]
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} { error "pin name $pin_name has no instance" }
    set inst [find_by_report_name $block inst $inst_name]
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "$pin_name is not on [$net getName]" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Beside a macro's pin the diodes start outside its halo, on the side
    # nearest the pin, where the placer can make them legal
    if {[[$inst getMaster] isBlock]} {
        set edge [$inst getBBox]
        set gap [expr {round(($::macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
        set sides [list \
            W [expr {$x - [$edge xMin]}] E [expr {[$edge xMax] - $x}] \
            S [expr {$y - [$edge yMin]}] N [expr {[$edge yMax] - $y}]]
        switch [lindex [lsort -integer -stride 2 -index 1 $sides] 0] {
            W { set x [expr {[$edge xMin] - $gap}] }
            E { set x [expr {[$edge xMax] + $gap}] }
            S { set y [expr {[$edge yMin] - $gap}] }
            N { set y [expr {[$edge yMax] + $gap}] }
        }
    }
    set names {}
    for {set k 0} {$k < $count} {incr k} {
        set name "ANTENNA_PIN_${index}_$k"
        set diode [odb::dbInst_create $block $diode_master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend names $name
    }
    return $names
}

# The placer moves the new diodes alone (place_only). The tie cells'
# padding is not asked here, because the routed repair may already have put
# cells beside them (35 on R95); place_fill mends that afterwards, as for
# every routed repair.
proc place_diodes {block names} {
    place_only $block $names 0
}

# Rounds of check, diodes and route. Returns the violation count of each
# check, the last one after the last route.
proc pin_antenna_rounds {block reports prefix} {
    set rules [diode_side_rules $::env(TECH_LEF)]
    set diode_area [diode_diffusion_area $::env(CELL_LEF) $::diode_cell]
    set history {}
    set last_ratios [dict create]
    set log [open $reports/${prefix}_open_antenna_rounds.txt w]
    for {set round 1} {1} {incr round} {
        set violations [open_antenna_check $block ${prefix}_$round]
        lappend history [llength $violations]
        foreach violation $violations { puts $log "round $round: $violation" }
        if {![llength $violations] || $round > $::antenna_pin_rounds} break
        # The routed repair may leave fill in the rows, which would leave
        # the diodes no sites; the stage places fill again after these rounds
        remove_fill $block
        global_route -start_incremental -allow_congestion
        set added {}
        set rerouted {}
        set index 0
        set ratios [dict create]
        foreach violation $violations {
            lassign $violation net_name pin_name layer ratio
            set net [find_by_report_name $block net $net_name]
            dict set ratios $pin_name $ratio
            # A pin whose ratio the last round's diodes left as it was sits
            # on metal that the check does not join to them: its net's wires
            # are taken out and routed again from new guides instead
            if {[dict exists $last_ratios $pin_name] && abs([dict get $last_ratios $pin_name] - $ratio) < 0.01} {
                puts $log "round $round: new route of $net_name, ratio at $pin_name unchanged by diodes ($layer, $ratio)"
                if {[lsearch -exact $rerouted [$net getName]] < 0} { lappend rerouted [$net getName] }
                continue
            }
            if {![dict exists $rules $layer]} { error "no side-area rule with diodes for $layer" }
            set count [diodes_needed [dict get $rules $layer] $ratio $diode_area]
            puts $log "round $round: $count diodes at $pin_name ($net_name, $layer, ratio $ratio)"
            set added [concat $added [add_pin_diodes $block $pin_name $net $count ${round}_$index]]
            incr index
        }
        set last_ratios $ratios
        if {[llength $added]} { place_diodes $block $added }
        if {[llength $rerouted]} { destroy_wires $block $rerouted }
        global_route -end_incremental
        route_pass $reports/${prefix}_drc_open_antenna_$round.rpt
    }
    close $log
    return $history
}
