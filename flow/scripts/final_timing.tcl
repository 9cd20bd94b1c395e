# The final report's session holds the SDC written at the clock-tree stage,
# whose port budgets count from the register that was nearest the mean clock
# arrival on placement parasitics. On the routed tree of run r05 that moved
# every port path's slack, hold by 9.6 ps at SS, against sign-off's. The
# reports therefore come from sessions of their own, which read the committed
# SDC after the extracted parasitics, as sign-off does. Slack is reported
# from one session for each corner, because with both corners loaded the SDC
# picks one register for both, which moved port hold at SS by 1.2 ps.
set session [file join [file dirname [info script]] final_timing_session.tcl]
set corners $::env(CORNERS)
exec openroad -no_splash -exit -threads $::env(NUM_CORES) $session >@ stdout 2>@ stderr
foreach corner $corners {
  set ::env(CORNERS) $corner
  exec openroad -no_splash -exit -threads $::env(NUM_CORES) $session >@ stdout 2>@ stderr
}
set ::env(CORNERS) $corners

# one slack summary of the corners
set summary [open $::env(REPORTS_DIR)/6_final_slack.rpt w]
foreach corner $corners {
  set part [open $::env(REPORTS_DIR)/6_final_slack_$corner.rpt r]
  set lines [split [string trim [read $part]] \n]
  close $part
  if {$corner eq [lindex $corners 0]} {
    puts $summary [lindex $lines 0]
  }
  puts $summary [lindex $lines 1]
}
close $summary
