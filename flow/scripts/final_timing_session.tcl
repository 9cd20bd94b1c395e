source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_report.tcl]
source /opt/signoff/sdc.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics, constraints, then the parasitics again for the loads that the
# constraints set; each corner reads the file for itself
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The final report's stage clears SDC_FILE, so the constraints come from
# the folder that the configuration names.
set constraints $::env(FLOW_CONSTRAINTS_DIR)
utl::info FLW 602 "constraints: $constraints/flow.sdc"
set ::clock_tree_built 1
read_sdc $constraints/flow.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  utl::info FLW 601 "port budgets of $clock count from $pin ($::env(CORNERS))"
}

# slack and paths from the sessions of one corner, the trees and design
# rules from the one of both
if {[llength $::env(CORNERS)] == 1} {
  set corner $::env(CORNERS)
  report_slack_summary $::env(REPORTS_DIR)/6_final_slack_$corner.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_setup_paths_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_hold_paths_$corner.rpt
} else {
  report_clock_trees $::env(REPORTS_DIR)/6_final_clock_tree.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/6_final_design_rules.rpt
}
