source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_report.tcl]
source /opt/signoff/sdc.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The committed SDC is read after the extracted parasitics, so that the port
# budgets count from the register nearest the mean arrival of the routed
# tree, as in sign-off; the written SDC of the routed database holds the
# register chosen on placement parasitics. The parasitics are read again for
# the loads that the SDC sets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set output $::env(ECO_RESULTS)

# Slew, capacitance and fanout misses are counted from the checker's own
# report; the count functions of the timer crashed here (CheckFanouts).
proc misses {} {
  global output
  set report $output/eco_design_rules.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {[string match *VIOLATED* $line]} {
      if {$section eq ""} {
        close $file
        utl::error FLW 507 "cannot tell which check '$line' of $report belongs to"
      }
      dict incr counts $section
    }
  }
  close $file
  return [dict merge [dict create \
    setup [expr {1e12 * [sta::worst_slack_cmd max]}] \
    hold [expr {1e12 * [sta::worst_slack_cmd min]}]] $counts]
}

proc write_results {output} {
  write_db $output/6_1_fill.odb
  write_sdc -no_timestamp $output/6_1_fill.sdc
  file copy -force $output/6_1_fill.sdc $output/6_final.sdc
}

# what the extracted routes still miss
report_slack_summary $output/eco_slack_before.rpt
set before [misses]
utl::info FLW 501 "before the ECO: $before"
set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
  && [dict get $before slew] == 0 && [dict get $before capacitance] == 0
  && [dict get $before fanout] == 0}]
if {$clean} {
  utl::info FLW 502 "nothing to repair, the database is passed on unchanged"
  write_results $output
  # The final report and GDS of the routed database then stand as they are.
  close [open $output/unchanged w]
  exit
}

# cells as they are, so that only new and resized ones move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source [file join [file dirname [info script]] global_route_setup.tcl]
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
# The routed database's constraints are the flow's (flow.sdc): scan_mode is
# free, so repair_design sees the reset bypass, which is live in the test
# modes. scan_en keeps its case analysis: its tree was built in the
# clock-tree stage.
repair_design -verbose

# With both corners loaded the SDC counts the port budgets from one register
# for both, which put this session's port paths 1.2 ps off sign-off's at SS
# (run r05); register paths agree exactly. The ECO therefore repairs what
# sign-off would fail with 2 ps to spare, not to the earlier stages' margins.
set eco_margin 2
repair_timing -setup -setup_margin $eco_margin -verbose
repair_timing -hold -hold_margin $eco_margin -verbose

# legalize the changed cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  utl::error FLW 513 "the repairs changed no cell, and misses remain"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 503 "[llength $changed] new or resized cells"

# Every net on a changed cell loses its wires and is routed again. The
# incremental global route finds them by the missing wires.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 504 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $output/eco_congestion.rpt

# The detailed route runs in sessions of its own (flow/scripts/eco_route.tcl),
# so that it can be run again on this database.
write_db $output/eco_groute.odb
write_sdc -no_timestamp $output/eco_groute.sdc
