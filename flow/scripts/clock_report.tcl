# Insertion delay and skew of each clock tree, the macros' clock pins and
# the registers on port paths, against the mean arrival of the registers.
# Latencies are signoff's own measure (clock_arrival in the SDC's helper).

# registers that capture from an input or launch to an output, as signoff
# counts them
proc port_register_pins {} {
  set names {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set names [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set names [get_full_name $pin] 1
  }
  return $names
}

proc report_clock_trees {file_name} {
  set report [open $file_name w]
  set at_ports [port_register_pins]
  set macro_pins {}
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s %8s %8s %8s" \
    clock corner sinks min_ps mean_ps max_ps skew_ps port_ps port_bar macro_ps]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $means]} {
      puts $report [format "%-6s no propagated tree" $name]
      continue
    }
    set bar [expr {max(0.05 * [get_property $clock period], 30.0)}]
    dict for {corner mean} $means {
      set times {}
      set worst_port 0.0
      set worst_pin ""
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [expr {1e12 * [dict get $corners $corner]}]
        lappend times $time
        set label [get_full_name $pin]
        if {[dict exists $at_ports $label] && abs($time - 1e12 * $mean) > abs($worst_port)} {
          set worst_port [expr {$time - 1e12 * $mean}]
          set worst_pin $label
        }
      }
      set macro_times {}
      foreach pin $macro_pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $name $corner]} {
          lappend macro_times [expr {1e12 * [dict get $arrival $name $corner]}]
        }
      }
      set macro_span -
      if {[llength $macro_times]} {
        set macro_span [format "%.0f-%.0f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8s" \
        $name $corner [llength $times] $low [expr {1e12 * $mean}] $high [expr {$high - $low}] \
        $worst_port $bar $macro_span]
      if {$worst_pin ne ""} {
        puts $report "       worst port register $worst_pin"
      }
    }
  }

  # each gated branch against the ungated registers of its clock
  puts $report ""
  puts $report [format "%-48s %6s %-6s %8s %8s %8s" branch sinks corner min_ps mean_ps max_ps]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set branches [dict create]
    dict for {pin corners} $pins {
      dict lappend branches [clock_branch [[sta::sta_to_db_pin $pin] getNet] $name] $corners
    }
    dict for {branch entries} $branches {
      foreach corner [dict keys $means] {
        set times [lmap entry $entries { expr {1e12 * [dict get $entry $corner]} }]
        puts $report [format "%-48s %6d %-6s %8.1f %8.1f %8.1f" $branch [llength $times] $corner \
          [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [tcl::mathfunc::max {*}$times]]
      }
    }
  }
  close $report
}

# the clock gate above a clock net, or the clock itself
proc clock_branch {net clock} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $clock
}

proc report_slack_summary {file_name} {
  set report [open $file_name w]
  puts $report [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts $report [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
}
