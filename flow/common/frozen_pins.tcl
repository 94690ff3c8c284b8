# ===========================================================================
# frozen_pins.tcl : signal pins from the frozen floorplan DEF
# ===========================================================================

# The frozen floorplan DEF (flow/tdec/frozen_pins.def, written by
# freeze_pins.py) holds each signal pin as one rectangle on one layer with
# orientation N. place_frozen_pins gives each port that matches the pattern
# (or that does not, with match 0) its pin from the file, fixed. A port
# that already has a fixed pin, as the final revision's frozen floorplan
# reads them from the base, keeps it; any other pin of the port is replaced.
# A port that the file lacks, or a statement of another form, stops the
# stage.
proc read_frozen_pins {path} {
    set source [open $path r]
    set text   [read $source]
    close $source
    if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section]} { error "$path has no PINS section" }
    set form {^-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+\S+\s+\+\s+USE\s+\S+\s+\+\s+PORT\s+\+\s+LAYER\s+(\S+)\s+}
    append form {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;$}
    set frozen [dict create]
    foreach statement [regexp -all -inline -- {-\s[^;]*;} $section] {
        if {[regexp {\+\s+SPECIAL\M} $statement]} continue
        if {![regexp $form $statement -> name layer x0 y0 x1 y1 x y]} {
            error "pin statement of $path that fits no form: $statement"
        }
        dict set frozen [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    if {![dict size $frozen]} { error "$path holds no signal pin" }
    return $frozen
}

proc place_frozen_pins {block path pattern match} {
    set tech   [[ord::get_db] getTech]
    set frozen [read_frozen_pins $path]
    set placed 0
    set kept 0
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp $pattern $name] != $match} continue
        set bpins [$bterm getBPins]
        if {[llength $bpins] && [[lindex $bpins 0] getPlacementStatus] eq "FIRM"} {
            incr kept
            continue
        }
        if {![dict exists $frozen $name]} {
            lappend missing $name
            continue
        }
        foreach bpin $bpins { odb::dbBPin_destroy $bpin }
        lassign [dict get $frozen $name] layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "pin $name on layer $layer_name, which the technology lacks" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr placed
    }
    if {[llength $missing]} { error "[llength $missing] ports have no pin in $path: [lrange $missing 0 9]" }
    puts "Frozen pins: $placed placed from $path, $kept fixed before"
}
