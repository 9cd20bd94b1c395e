#!/bin/sh
# usage: scripts/timing_correlation.tcl DATABASE SPEF SDC CORNER ORDER OUT.tsv; openroad skips the exec line \
exec env CHECK_ARGS="$*" openroad -no_splash -exit -threads 2 "$0"

# The flow's view of one mode at one corner, with the flow's own parasitics,
# for comparison with sign-off. ORDER says how the constraints meet the
# parasitics:
#   written    a written SDC read before the SPEF, as the flow's final report
#              and the ECO read it up to run r05: each port's reference pin is
#              the one chosen when that SDC was written
#   committed  the SPEF, then the committed SDC, whose port budgets then take
#              their reference pin from the extracted clock tree, then the
#              SPEF again for the loads that the SDC set

if {![info exists ::env(CHECK_ARGS)] || [llength $::env(CHECK_ARGS)] != 6} {
  error "usage: scripts/timing_correlation.tcl DATABASE SPEF SDC CORNER ORDER OUT.tsv"
}
lassign $::env(CHECK_ARGS) database spef sdc corner order output
foreach file [list $database $spef $sdc] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS TT FF"
}
if {$order ni {written committed}} {
  error "order $order is neither written nor committed"
}

# the kit's libraries of the corner, as the flow reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SIMPLE_%s_nldm_211120 SEQ_%s_nldm_220123} {
    set name [string map [list %s ${vt}_$corner] $group]
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${name}*.lib*]
    if {[llength $found] != 1} {
      error "expected one library asap7sc7p5t_$name in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database

set ::clock_tree_built 1
if {$order eq "written"} {
  read_sdc $sdc
  read_spef $spef
} else {
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
}

# worst endpoints of each side, one path each
set out [open $output w]
puts $out "side\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path found"
  }
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out [format "%s\t%.3f\t%s\t%s" $side $slack $endpoint $startpoint]
  }
}
close $out

# the port budgets' reference pins, where the SDC chose them in this session
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference $key"
  }
}
puts "wrote $output ($order, $corner, [file tail $sdc])"
