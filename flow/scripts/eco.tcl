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

# With both corners loaded the SDC counts the port budgets from one register
# for both corners, while sign-off, one corner to a session, takes the
# register nearest the mean of each. Port paths here are then off sign-off's
# by the difference between the two registers' early arrivals: 1.2 ps at SS
# in run r05 and 1.3 ps at FF in run r06. Register paths agree exactly. The
# margin is 2 ps, which covers that, and the chosen register's distance from
# the mean at the worse corner (0.1 ps in run r06). The ECO thus repairs what
# sign-off would fail and not to the earlier stages' margins, and a database
# passes on unchanged only when its slack here is at least the margin.
set reference_offset 0.0
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    dict for {corner time} [dict get $rising $name] {
      set reference_offset [expr {max($reference_offset, 1e12 * abs($time - [dict get $means $corner]))}]
    }
  }
}

set eco_margin [expr {2.0 + $reference_offset}]
utl::info FLW 505 [format "repair margin %.1f ps: 2 ps and %.1f ps between the port budgets' register and the mean" \
  $eco_margin $reference_offset]

# what the extracted routes still miss
report_slack_summary $output/eco_slack_before.rpt
set before [misses]
utl::info FLW 501 "before the ECO: $before"
set clean [expr {[dict get $before setup] >= $eco_margin && [dict get $before hold] >= $eco_margin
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

repair_timing -setup -setup_margin $eco_margin -verbose
repair_timing -hold -hold_margin $eco_margin -verbose

# The hold repair leaves estimated parasitics on nets that it tried and left
# unchanged, which can hide a miss: in run r06 the input net of res_kill read
# 6.7 ps slower after the repair, so its path into u_update.u0_kill read
# +8.6 ps here and -2.5 ps after extraction. The parasitics are read again,
# and every endpoint still short of the margin gets one hold buffer in front
# of its pin, until none is left.
set added 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {1e12 * [$end slack] >= $eco_margin} {
      break
    }
    lappend short [get_property $end endpoint]
  }
  if {![llength $short]} {
    break
  }
  if {$round > 4} {
    utl::error FLW 510 "hold still short of $eco_margin ps at [llength $short] endpoints after four rounds of buffers"
  }
  foreach pin $short {
    if {[$pin is_top_level_port]} {
      utl::error FLW 508 "output [get_full_name $pin] is short of hold, which the ECO does not repair"
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    utl::info FLW 509 "round $round: hold buffer eco_hold_$added in front of [get_full_name $pin]"
    incr added
  }
}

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
