#!/bin/sh
# usage: scripts/endpoint_classes.tcl DATABASE.odb [SPEF]; openroad skips the exec line \
exec env CHECK_ARGS="$*" openroad -no_splash -exit -threads 4 "$0"

set project [file normalize [file join [file dirname [info script]] ..]]

# arguments
if {![info exists ::env(CHECK_ARGS)] || [llength $::env(CHECK_ARGS)] ni {1 2}} {
  error "usage: scripts/endpoint_classes.tcl DATABASE.odb \[SPEF\]"
}
lassign $::env(CHECK_ARGS) database parasitics
if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
  set ::env(FLOW_CONSTRAINTS_DIR) [file normalize $::env(FLOW_CONSTRAINTS_DIR)]
} else {
  set ::env(FLOW_CONSTRAINTS_DIR) $project/flow/constraints
}
set sdc_file $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
foreach file [concat $database $sdc_file $parasitics] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at SS
foreach vt {LVT SLVT RVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    if {![file isfile $platform/lib/NLDM/$file]} {
      error "missing Liberty $platform/lib/NLDM/$file"
    }
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  error "$database holds no block"
}

# parasitics, constraints on the built tree, parasitics again
source $platform/setRC.tcl
if {$parasitics ne ""} {
  read_spef $parasitics
  set source "extracted ($parasitics)"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
suppress_message STA 1010
puts "database: $database"
puts "parasitics: $source; constraints: $sdc_file"

# setup paths by the class of their startpoint
set classes {
  "core reset"            {get_pins u_core_reset.sync_second*/CLK}
  "update target"         {get_pins u_update.u0_target*/CLK}
  "resolve tag"           {get_ports res_tag*}
  "fetch stall"           {get_ports fetch_stall}
  "report tag"            {get_ports fetch_hist_tag*}
  "held APB word"         {get_pins u_apb.apb_word*/CLK}
}
puts [format "%-16s %9s %9s %12s  %s" class missing "within 50" "worst (ps)" "worst path"]
set unmatched {}
foreach {name query} $classes {
  set from [eval $query]
  if {![llength $from]} {
    lappend unmatched $name
    continue
  }
  set missing [llength [find_timing_paths -from $from -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set near [llength [find_timing_paths -from $from -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 50]]
  set worst [lindex [find_timing_paths -from $from -path_delay max -group_path_count 1] 0]
  set start [get_full_name [get_property [lindex [get_property $worst points] 0] pin]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "%-16s %9d %9d %12.1f  %s -> %s" $name $missing $near [get_property $worst slack] $start $end]
}
set all [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "all endpoints missing setup: $all"
if {[llength $unmatched]} {
  error "no startpoint in class [join $unmatched {, }]"
}
