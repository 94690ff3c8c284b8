# ===========================================================================
# views_mode.tcl : constraints of one mode on the routed block
# ===========================================================================

source flow/common/clock_report.tcl
source flow/tdec/views_boundary.tcl

# The helper of the constraints puts each port budget against a register
# nearest the mean clock arrival, so the mode is read on the slow corner's
# parasitics and written out with those reference pins resolved.
set corner $::env(VIEW_CORNER)
load_view_session $corner
read_spef -corner $corner $::env(VIEW_SPEF)

set mode    $::env(VIEW_MODE)
set reports $::env(VIEW_REPORTS)

write_sdc -digits 4 $::env(VIEW_OUTPUT)/tdec_$mode.sdc

write_slack_summary $reports/views_${mode}_${corner}_slack.txt [list $corner]
write_clock_report  $reports/views_${mode}_${corner}_clocks.txt {core_clk hclk} [list $corner]
write_boundary_report $reports/views_${mode}_${corner}_boundary.txt
