# ===========================================================================
# clock_report.tcl : clock arrivals, skew and slack by corner
# ===========================================================================

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    expr {($early + $late) / 2}
}

# Skew is the spread of the flip-flops' clock-pin arrivals, and latency their
# mean. SRAM clock pins are given against that mean, since they hang on the
# register tree.
proc write_clock_report {file_name clocks corners} {
    set out [open $file_name w]
    puts $out [format "%-9s %-6s %7s %9s %9s %9s %9s %9s %9s" \
        Clock Corner Flops "Min ns" "Mean ns" "Max ns" "Skew ns" "SRAM min" "SRAM max"]
    set results {}
    foreach clock $clocks {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match sky130_sram_* [get_property [get_property $pin instance] ref_name]]} {
                lappend macros $pin
            }
        }
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {$pin ni $macros} { lappend flops $pin }
        }
        if {![llength $flops]} { error "no flip-flop is clocked by $clock" }
        foreach corner $corners {
            set times [lmap pin $flops { clock_arrival $pin $clock $corner }]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offsets [lmap pin $macros { expr {[clock_arrival $pin $clock $corner] - $mean} }]
            if {[llength $offsets]} {
                set macro_low  [format %9.3f [tcl::mathfunc::min {*}$offsets]]
                set macro_high [format %9.3f [tcl::mathfunc::max {*}$offsets]]
            } else {
                set macro_low  [format %9s -]
                set macro_high [format %9s -]
            }
            puts $out [format "%-9s %-6s %7d %9.3f %9.3f %9.3f %9.3f %s %s" \
                $clock $corner [llength $flops] $low $mean $high [expr {$high - $low}] $macro_low $macro_high]
            dict set results $clock $corner [list [expr {$high - $low}] $mean]
        }
    }
    close $out
    return $results
}

proc write_slack_summary {file_name corners} {
    set out [open $file_name w]
    puts $out [format "%-7s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
    foreach corner $corners {
        puts $out [format "%-7s %12.3f %12.3f %12.3f %12.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    close $out
}
