# ===========================================================================
# views_corner.tcl : parasitics and timing model at one corner
# ===========================================================================

source flow/common/clock_report.tcl
source flow/common/paths.tcl
source flow/tdec/views_boundary.tcl

# One corner a session: with several corners loaded, the fast model would
# take the slow corner's clock-to-output and hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
load_view_session $corner

set output  $::env(VIEW_OUTPUT)
set reports $::env(VIEW_REPORTS)

source flow/common/extraction.tcl

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extraction stops on a layout with shorts. The layout tool's hook then
# extracts with the faults kept, and the report says so.
set rules $::env(VIEW_RULES)
set parasitics "extracted with [file tail $rules]"
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    set hook [expr {[info exists ::env(FLOW_HOOKS)] ? "$::env(FLOW_HOOKS)/extract_with_faults.tcl" : ""}]
    if {$hook eq "" || ![file exists $hook]} { error "extraction stopped: $message" }
    source $hook
    set parasitics "extracted with [file tail $rules], layout faults kept, because extraction stopped ($message)"
}
write_spef $output/tdec_$corner.spef
read_spef -corner $corner $output/tdec_$corner.spef
puts "Parasitics $parasitics"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_slack_summary $reports/views_${corner}_slack.txt [list $corner]
write_clock_report  $reports/views_${corner}_clocks.txt {core_clk hclk} [list $corner]
write_worst_paths   $reports/views_${corner}_worst_paths.txt 5

write_boundary_report $reports/views_${corner}_boundary.txt

set note [open $reports/views_${corner}_parasitics.txt w]
puts $note "Parasitics $parasitics"
close $note

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

write_timing_model -library_name tdec_$corner -cell_name tdec $output/tdec_$corner.lib
