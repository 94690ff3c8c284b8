# ===========================================================================
# final.tcl : extracted timing at two corners, final database
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/paths.tcl
source flow/common/clock_report.tcl
source flow/common/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)

source flow/common/extraction.tcl

# Extraction drops the router's patches, so the database and its DEF are
# written first
source flow/common/save.tcl

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's rules at their maximum go with the slow corner and at their
# minimum with the fast one. Extraction refuses a layout with shorts, so a
# route that is not clean is timed on estimates from its guides instead,
# and the report says so.
set parasitics extracted
foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        set parasitics "estimated from the global routes, because extraction stopped ($message, see the log)"
        break
    }
    write_spef $::env(FLOW_OUTPUT)_$corner.spef
}
if {$parasitics eq "extracted"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_OUTPUT)_$corner.spef
    }
} else {
    estimate_parasitics -global_routing
}
set note [open $reports/final_parasitics.txt w]
puts $note "Parasitics $parasitics"
close $note
puts "Parasitics $parasitics"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_slack_summary $reports/final_slack.txt {slow fast}
write_clock_report  $reports/final_clocks.txt {core_clk hclk} {slow fast}
write_worst_paths   $reports/final_worst_paths.txt 15

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/final_hold_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/final_hold_paths_slow.txt

# Limit violations are counted by kind and corner from the violator lists
set electrical [open $reports/final_electrical.txt w]
puts $electrical [format "%-16s %-7s %10s" Limit Corner Violations]
foreach corner {slow fast} {
    foreach kind {max_slew max_capacitance max_fanout} {
        with_output_to_variable text {report_check_types -$kind -violators -scenes $corner -digits 3}
        set violations [regexp -all -line {\(VIOLATED\)\s*$} $text]
        set rows [regexp -all -line {^\S+(\s+-?[0-9.]+){3}} $text]
        if {$rows != $violations} { error "$kind at $corner: $rows rows against $violations violations" }
        puts $electrical [format "%-16s %-7s %10d" $kind $corner $violations]
        set violators [open $reports/final_${kind}_$corner.txt w]
        puts $violators $text
        close $violators
    }
}
close $electrical
