# ===========================================================================
# place_report.tcl : the layout tool's routability forecast at placement
# ===========================================================================

# check_routability routes a copy to the layout tool's detailed-routing
# estimate and changes nothing; it judges a placement better than the
# overflow of an adjusted global route.
set routable [check_routability -allow_congestion -report_file $reports/place_routability.rpt]
puts $summary [format "%-24s %10s" "Routable" [expr {$routable ? "yes" : "no"}]]
