source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set fanout_limit 24

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# leaf nets of a tree, down through its buffers and not through clock gates
proc clock_leaves {net} {
  # The dummy loads that balance the tree are buffers with no output net.
  if {$net eq "NULL"} {
    return {}
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    }
  }
  if {[drives_sinks $net]} {
    lappend leaves $net
  }
  return $leaves
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each macro gets a buffer of its own, fed from the register tree
# MACRO_CLOCK_LEVELS buffers above the leaf nearest to its clock pins. The
# macros are then clocked about one buffer ahead of their registers, which
# the address paths can afford and which saves hold buffers on their inputs.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_HALO_X) + 1.0) * $dbu)}]
set macro_pins [dict create]
foreach {iterm root} $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] [list $iterm $root]
}
set index 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 302 "the tree of [$root getName] has no leaf for [$macro getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  if {[load_count $feed] >= $fanout_limit} {
    set feed [[[$best getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [[$best getInst] getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set box [$macro getBBox]
  set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo : [$box xMax] + $halo}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 303 "[$macro getName] clocked by [$buffer getName] from [$feed getName]"
  incr index
}

# constraints again, port budgets now from the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# Registers on port paths must lie within 5% of the period of the mean clock
# arrival at every corner. A leaf that holds a port register later than
# PORT_ADVANCE_PS after the mean at the slow corner is fed from one buffer
# higher up the tree, which leaves room for the routed clock wires.
proc advance_port_leaves {limit_ps} {
  set at_ports [port_register_pins]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set moved {}
  dict for {pin corners} $pins {
    if {![dict exists $at_ports [get_full_name $pin]]} {
      continue
    }
    set late [expr {1e12 * ([dict get $corners slow] - $mean)}]
    if {$late <= $limit_ps} {
      continue
    }
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 307 "[get_full_name $pin] is [format %.1f $late] ps late and its leaf has no buffer to move"
      continue
    }
    set buffer [$driver getInst]
    if {[lsearch -exact $moved [$buffer getName]] >= 0} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]
        || [load_count $parent] < 2} {
      utl::warn FLW 308 "[get_full_name $pin] is [format %.1f $late] ps late and its leaf cannot move up"
      continue
    }
    set feed [[[$parent_driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    lappend moved [$buffer getName]
    utl::info FLW 309 "leaf [$leaf getName] ([format %.1f $late] ps late at [get_full_name $pin]) fed from [$feed getName]"
  }
  return [llength $moved]
}
set moved [advance_port_leaves $::env(PORT_ADVANCE_PS)]
utl::info FLW 310 "$moved leaves with port registers moved up the tree"

# scan chains in clock-tree order, then the constraints again for the moved
# leaves
source [file join [file dirname [info script]] scan_restitch.tcl]
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement
# the chain ends may now lie far from their port buffers
repair_design
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/4_cts_clock_tree_unrepaired.rpt
report_slack_summary $::env(REPORTS_DIR)/4_cts_slack_unrepaired.rpt

# setup and hold repair at both corners
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)
repair_timing_helper -setup
# Hold repair may stop at its buffer limit (RSZ-0060) with misses left. Those
# are reported with the rest and taken up by the ECO after routing.
if {[catch {repair_timing_helper -hold -max_buffer_percent 40} message]} {
  utl::warn FLW 305 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every clock net stays on the default rule. With the trunks at twice the
# width and spacing, the detailed route of run r02 kept about 1,000
# rect-only violations on each of M4 and M5 through its fourth pass; without
# the rule, run r04 routed clean.

report_clock_trees $::env(REPORTS_DIR)/4_cts_clock_tree.rpt
report_slack_summary $::env(REPORTS_DIR)/4_cts_slack.rpt
