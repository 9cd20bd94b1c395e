# stage balance of S2 to S4 after the tree

# The worst slacks of the three stages after the macro read must lie within
# 100 ps of each other after routing. In the compact rows S2 and S4 leave
# placement 120 to 150 ps below S3, because their paths have so much slack
# that no repair looks at them. For one setup repair each of the two is held
# by maximum delays to the slack of S3 less STAGE_BALANCE_SPREAD_PS, and the
# maximum delays are then removed again, so no later step, report or view
# sees them.

proc stage_registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc stage_data_pins {cells} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc stage_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    utl::error FLW 401 "no timed path in a stage of the balance"
  }
  return [get_property [lindex $ends 0] slack]
}

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set s2 [stage_registers {(^|[./])s2_}]
set s3 [stage_registers {(^|[./])s3_}]
set s4 [stage_registers {(^|[./])s4_}]
set stages [list \
  S2 $macros [stage_data_pins $s2] \
  S3 $s2 [stage_data_pins $s3] \
  S4 $s3 [stage_data_pins $s4]]

proc report_stages {label} {
  upvar stages stages
  set figures {}
  foreach {name from to} $stages {
    lappend figures [format "%s %.1f" $name [stage_slack $from $to]]
  }
  utl::info FLW 402 "stage slack $label: [join $figures {, }] ps"
}

report_stages "before balance"
set period [get_property [get_clocks clk] period]
set target [expr {[stage_slack $s2 [stage_data_pins $s3]] - $::env(STAGE_BALANCE_SPREAD_PS)}]
set held {}
foreach {name from to} $stages {
  if {$name eq "S3" || [stage_slack $from $to] >= $target} {
    continue
  }
  set_max_delay [expr {$period - $target}] -from $from -to $to
  lappend held $from $to
  utl::info FLW 403 [format "%s held to %.1f ps of slack by a maximum delay of %.1f ps" $name $target [expr {$period - $target}]]
}

if {[llength $held] > 0} {
  repair_timing_helper -setup
  foreach {from to} $held {
    unset_path_exceptions -setup -from $from -to $to
  }
  estimate_parasitics -placement

  # The resized cells speed up short paths too, so hold is repaired again,
  # but only where it misses. Asking the first repair's margin again added
  # 402 buffers to the tree of run k02, in rows that are already full.
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) 0
  if {[catch {repair_timing_helper -hold -max_buffer_percent 40} message]} {
    utl::warn FLW 305 "hold repair stopped: $message"
  }
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stages "after balance"
  report_clock_trees $::env(REPORTS_DIR)/4_cts_clock_tree.rpt
  report_slack_summary $::env(REPORTS_DIR)/4_cts_slack.rpt
}
