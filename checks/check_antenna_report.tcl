# ===========================================================================
# check_antenna_report.tcl : the antenna report reader on good and bad input
# ===========================================================================

# tclsh checks/check_antenna_report.tcl
#
# antenna_report_excerpt.txt is the block of net3810 cut from OpenROAD's
# antenna report of R95's route stage by
#   awk '/^Net:/{p=($2=="net3810")} p' REPORT
# The reader must find its one violation, and must stop on a line that fits
# no form and on a pin count in the log that the report does not hold.

set here [file dirname [file normalize [info script]]]
source [file join $here .. flow common antenna_pins.tcl]

set folder [file join [pwd] build antenna_report_test]
file delete -force $folder
file mkdir $folder
proc write_file {name text} {
    set out [open [file join $::folder $name] w]
    puts -nonewline $out $text
    close $out
    return [file join $::folder $name]
}
set excerpt [read [set channel [open [file join $here antenna_report_excerpt.txt]]]]
close $channel

set failed 0
proc expect {name condition} {
    if {$condition} { puts "PASS $name" } else { puts "FAIL $name"; set ::failed 1 }
}

# Good input
set report [write_file good.txt $excerpt]
set log    [write_file good.log "\[INFO ANT-0001\] Found 1 pin violations.\n"]
set result [parse_open_antennas $report $log]
expect "one violation read" [expr {[llength $result] == 1}]
lassign [lindex $result 0] net pin layer ratio
expect "net, pin, layer and ratio" [expr {$net eq "net3810" && $layer eq "met4" && $ratio == 4227.07 && [string match {*u_ext_mem.u_sram/din0\[21\]} $pin]}]
set pairs {0 400 0.0125 400 0.0225 2609 22.5 11600}
expect "diodes for the ratio" [expr {[diodes_needed $pairs $ratio 0.4347] == 15}]

# A line that fits no form
set report [write_file bad_line.txt [string map {"Layer: met4" "Layer met4 ??"} $excerpt]]
expect "stops on a line that fits no form" [catch {parse_open_antennas $report $log}]

# A pin count that the report does not hold
set report [write_file good_again.txt $excerpt]
set log    [write_file two.log "\[INFO ANT-0001\] Found 2 pin violations.\n"]
expect "stops on a count the report does not hold" [catch {parse_open_antennas $report $log}]

# No count in the log
set log [write_file none.log "nothing\n"]
expect "stops on a log without a count" [catch {parse_open_antennas $report $log}]

exit $failed
