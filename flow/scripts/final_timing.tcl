source [file join [file dirname [info script]] clock_report.tcl]
source /opt/signoff/sdc.tcl

# The stock report reads the parasitics once for all corners, which leaves
# fast-corner hold a few ps off. Each corner reads the file again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_slack_summary $::env(REPORTS_DIR)/6_final_slack.rpt
report_clock_trees $::env(REPORTS_DIR)/6_final_clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_final_design_rules.rpt
