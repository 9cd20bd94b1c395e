source [file join [file dirname [info script]] clock_report.tcl]
source /opt/signoff/sdc.tcl

# timing on the global routes, and the gate to detailed routing
report_slack_summary $::env(REPORTS_DIR)/5_global_route_slack.rpt
report_clock_trees $::env(REPORTS_DIR)/5_global_route_clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_global_route_worst_paths.rpt

if {[ord::openroad_gui_compiled]} {
  gui::show "source [file join [file dirname [info script]] congestion_image.tcl]" false
}

set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$setup_slack < $::env(ROUTE_SETUP_FLOOR)} {
  utl::error FLW 401 [format "setup slack %.1f ps on the global routes is below %s ps, so detailed routing is not started" \
    $setup_slack $::env(ROUTE_SETUP_FLOOR)]
}
utl::info FLW 402 [format "setup slack %.1f ps on the global routes" $setup_slack]
