# timing by stage group and the checks that stop the flow, on the placed design

set odb_file [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_file [expr {[info exists ::env(PLACE_SDC)] ? $::env(PLACE_SDC) : $::env(SDC_FILE)}]
set report_dir [expr {[info exists ::env(PLACE_REPORTS)] ? $::env(PLACE_REPORTS) : $::env(REPORTS_DIR)}]
file mkdir $report_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
puts "read_sdc $sdc_file"
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(PLACE_DEF)]} {
  write_def $::env(PLACE_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner slow

# register groups by name prefix at any level of the flattened path
set register_names {}
foreach cell [all_registers -cells] {
  lappend register_names [get_full_name $cell] $cell
}

proc registers {pattern} {
  upvar register_names register_names
  set found {}
  foreach {name cell} $register_names {
    if {[regexp $pattern $name]} {
      lappend found $cell
    }
  }
  return $found
}

proc macro_pins {pattern} {
  set found {}
  foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc data_pins {cells} {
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

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set s0 [registers {(^|[./])s0_}]
set s1 [registers {(^|[./])s1_}]
set s2 [registers {(^|[./])s2_}]
set s3 [registers {(^|[./])s3_}]
set s4 [registers {(^|[./])s4_}]
set hist [registers {(^|[./])hist_}]
set u1 [registers {(^|[./])u1_}]
set records [registers {records}]
set gate_enables {}
foreach cell $clock_gates {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}

set groups [list \
  S1 [concat $s0 $hist] [concat [macro_pins raddr_in*] [data_pins $s1]] \
  S2 $macros [data_pins $s2] \
  S3 $s2 [data_pins $s3] \
  S4 $s3 [data_pins $s4] \
  stall [get_ports fetch_stall] [concat $gate_enables [macro_pins ren_in]] \
  history $hist [data_pins $hist] \
  restore [concat $u1 $records] [data_pins $hist]]

# whole design at SS
set timing [open $report_dir/place_stages.rpt w]
# Setup at the fast corner is never worse, so the worst over both corners
# is the slow corner's.
puts $timing "corner $corner, placement parasitics, times in ps"
puts $timing [format "wns %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $timing [format "tns %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $timing ""
puts $timing [format "%-8s %7s  %-60s %s" group slack startpoint endpoint]
set details {}
foreach {name from to} $groups {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $timing [format "%-8s %7s  no registers found" $name -]
    continue
  }
  set ends [find_timing_paths -scenes $corner -from $from -to $to -path_delay max \
    -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $timing [format "%-8s %7s  no path" $name -]
    continue
  }
  set end [lindex $ends 0]
  puts $timing [format "%-8s %7.1f  %-60s %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  lappend details $name $from $to
}
close $timing

file delete $report_dir/place_stage_paths.rpt
foreach {name from to} $details {
  set handle [open $report_dir/place_stage_paths.rpt a]
  puts $handle "\nstage group $name"
  close $handle
  report_checks -scenes $corner -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report_dir/place_stage_paths.rpt
}
report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_worst_paths.rpt

# checks that stop the flow
set checks [open $report_dir/place_checks.rpt w]

check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
set unconstrained [open $report_dir/place_unconstrained.rpt]
foreach line [split [read $unconstrained] \n] {
  if {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) } $line]} {
    puts $checks "unconstrained endpoint [string trim $line]"
  }
}
close $unconstrained

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set grid [expr {$grid > 0 ? $grid : 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $checks "illegal macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $checks "illegal macro $name: outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts $checks "illegal macro $name: off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    puts $checks "illegal macro $name: off the placement grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts $checks "illegal macro $name: overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
  puts $checks "illegal placement: $message"
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts $checks "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -error_file $report_dir/place_grid_[$net getName].rpt} message]} {
    puts $checks "unconnected supply net [$net getName]: $message"
  }
}
close $checks
