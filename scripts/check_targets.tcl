#!/bin/sh
# usage: scripts/check_targets.tcl DATABASE.odb [PARASITICS.spef]; openroad skips the exec line \
exec env CHECK_ARGS="$*" openroad -no_splash -exit -threads 3 "$0"

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc result {name figure limit status} {
  global failures
  puts [format "%-20s %-58s %-26s %s" $name $figure $limit $status]
  if {$status eq "FAIL"} {
    incr failures
  }
}

# arguments
if {![info exists ::env(CHECK_ARGS)] || [llength $::env(CHECK_ARGS)] ni {1 2}} {
  error "usage: scripts/check_targets.tcl DATABASE.odb \[PARASITICS.spef\]"
}
set database [file normalize [lindex $::env(CHECK_ARGS) 0]]
set parasitics [lindex $::env(CHECK_ARGS) 1]
if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
  set sdc_file [file normalize $::env(FLOW_CONSTRAINTS_DIR)/func.sdc]
} else {
  set sdc_file $project/flow/constraints/func.sdc
}
foreach file [concat $database $parasitics $sdc_file] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      if {![file isfile $platform/lib/NLDM/$file]} {
        error "missing Liberty $platform/lib/NLDM/$file"
      }
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  # the macro has a typical view only, used at both corners
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# instances by kind
set macros {}
set taps {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILL|DECAP)} [$master getName]]} {
    continue
  } else {
    lappend logic $inst
  }
}
if {[llength $logic] == 0 || [llength $macros] == 0} {
  error "[llength $logic] standard cells and [llength $macros] macros in $database"
}
set placed_cells 0
foreach inst $logic {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set placed [expr {$placed_cells > [llength $logic] / 2}]

# A register clock pin behind a buffer or inverter means that the tree is
# built, so the SDC must propagate the clocks.
set buffered 0
set clock_pins 0
foreach inst $logic {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr clock_pins
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    incr buffered
  }
}
set ::clock_tree_built [expr {$clock_pins > 0 && $buffered > $clock_pins / 2}]
read_sdc $sdc_file

# parasitics
if {$parasitics ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
  set source "extracted"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "estimate, placement parasitics"
} else {
  set source "estimate, no wires"
}
puts "database $database"
puts "parasitics: $source; clock tree: [expr {$::clock_tree_built ? "built" : "ideal"}]"
puts "constraints: $sdc_file"
puts ""
puts [format "%-20s %-58s %-26s %s" target figure limit result]

# utilization of the outline, against the flow configuration's target
if {![info exists ::env(FLOORPLAN_UTILIZATION)]} {
  error "FLOORPLAN_UTILIZATION is not set"
}
set utilization_target $::env(FLOORPLAN_UTILIZATION)
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
foreach inst [concat $macros $taps $logic] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.2f%% of %.0f um2" $utilization $core_area]
# Placement and the clock tree only add cells, so once placed the outline
# is still the floorplan's as long as the figure has not dropped below it.
if {$placed} {
  result utilization $figure [format "%.0f%% at floorplan, >= %.0f%%" $utilization_target [expr {$utilization_target - 1}]] \
    [expr {$utilization >= $utilization_target - 1.0 ? "PASS" : "FAIL"}]
} else {
  result utilization $figure [format "%.0f%% +- 1 at floorplan" $utilization_target] \
    [expr {abs($utilization - $utilization_target) <= 1.0 ? "PASS" : "FAIL"}]
}

# threshold voltage mix
set slvt_limit 28.0
set slvt 0
foreach inst $logic {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $logic]}]
result "SLVT share" [format "%.2f%% (%d of %d cells)" $share $slvt [llength $logic]] \
  [format "<= %.0f%% of cells" $slvt_limit] [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]

# cell count against the estimate, reported only
set cell_estimate 48000
set figure [format "%d (%d placed), %d taps aside, %.0f%% of estimate" [llength $logic] $placed_cells \
  [llength $taps] [expr {100.0 * [llength $logic] / $cell_estimate}]]
result "standard cells" $figure "estimate $cell_estimate, no limit" REPORT

# stage groups by register prefix
set register_names {}
foreach cell [all_registers -cells] {
  lappend register_names [get_full_name $cell] $cell
}
foreach prefix {s2 s3 s4} {
  set registers($prefix) {}
  set data_pins($prefix) {}
  foreach {name cell} $register_names {
    if {[regexp "(^|\[./\])${prefix}_" $name]} {
      lappend registers($prefix) $cell
      lappend data_pins($prefix) {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
}
set macro_cells [get_cells -filter "ref_name == fakeregfile_128x64" *]

set slacks {}
set details {}
foreach {stage from to} [list \
    S2 $macro_cells $data_pins(s2) \
    S3 $registers(s2) $data_pins(s3) \
    S4 $registers(s3) $data_pins(s4)] {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "stage $stage has no start or end registers"
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "stage $stage has no timed path"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    error "stage $stage slack is '$slack'"
  }
  lappend slacks $slack
  lappend details [format "%s %.1f" $stage $slack]
}
set stage_limit_ps 100.0
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
set figure [format "%s ps, spread %.1f ps" [join $details ", "] $spread]
if {$source ne "extracted"} {
  append figure " (est.)"
}
result "stage balance" $figure [format "spread <= %.0f ps" $stage_limit_ps] \
  [expr {$spread <= $stage_limit_ps ? "PASS" : "FAIL"}]

# register fanout in the prediction path and the history unit
set fanout_limit 24
set path_pattern {(^|[./])(s[0-4]|hist)_|^(g_table\[[0-9]+\]\.)?u_(table|base|select|chooser|history)[.\[]}
set worst 0
set worst_name ""
set over 0
set checked 0
foreach {name cell} $register_names {
  if {![regexp $path_pattern $name]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr checked
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads > $fanout_limit} {
    incr over
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_name $name
  }
}
if {$checked == 0} {
  error "no register of the prediction path or history unit found"
}
result "register fanout" [format "max %d loads (%s), %d of %d over" $worst $worst_name $over $checked] \
  "<= $fanout_limit loads" [expr {$over == 0 ? "PASS" : "FAIL"}]

# clock trees, no limit in the specification
foreach clock {clk pclk} {
  if {!$::clock_tree_built} {
    result "clock $clock" "ideal, no tree in this database" "none" REPORT
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "clock $clock reaches no register"
  }
  set parts {}
  foreach corner [dict keys $means] {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend parts [format "%s insertion %.0f-%.0f ps, skew %.0f ps" $corner $low $high [expr {$high - $low}]]
  }
  set figure "[join $parts {; }] ([dict size $pins] registers)"
  if {$source ne "extracted"} {
    append figure " (est.)"
  }
  result "clock $clock" $figure "none" REPORT
}
puts ""
puts "$failures target(s) missed"
exit [expr {$failures > 0}]
