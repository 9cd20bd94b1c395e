#!/bin/sh
# usage: scripts/hold_classes.tcl DATABASE.odb LIST [EARLIER_LIST]; openroad skips the exec line \
exec env CHECK_ARGS="$*" openroad -no_splash -exit -threads 2 "$0"

set project [file normalize [file join [file dirname [info script]] ..]]

# arguments
if {![info exists ::env(CHECK_ARGS)] || [llength $::env(CHECK_ARGS)] ni {2 3}} {
  error "usage: scripts/hold_classes.tcl DATABASE.odb LIST \[EARLIER_LIST\]"
}
lassign $::env(CHECK_ARGS) database list_file earlier_file
set database [file normalize $database]
if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
  set ::env(FLOW_CONSTRAINTS_DIR) [file normalize $::env(FLOW_CONSTRAINTS_DIR)]
} else {
  set ::env(FLOW_CONSTRAINTS_DIR) $project/flow/constraints
}
set sdc_file $::env(FLOW_CONSTRAINTS_DIR)/flow.sdc
foreach file [concat $database $sdc_file $earlier_file] {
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
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# Hold buffers are recognised by name. repair_timing -hold calls them
# hold<N> in every stage, the ECO's included. The ECO's own rounds call them
# eco_hold_<N>, to which insert_buffer appends the resizer's running count
# (eco_hold_0 became eco_hold_05845 in run r06). Another cell under either
# name means that the naming changed.
set buffers {}
set origins [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    set origin resizer
  } elseif {[regexp {^eco_hold_[0-9]+$} $name]} {
    set origin eco
  } else {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    error "$name is a $master, not a buffer"
  }
  lappend buffers $inst
  dict set origins $name $origin
  dict incr masters $master
}
if {[llength $buffers] == 0} {
  error "no hold buffer (hold<N> or eco_hold_<N>) in $database"
}

# parasitics, then the flow's constraints with the tree built
set parasitics [file rootname $database].spef
if {[file isfile $parasitics]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
  set source "extracted ($parasitics)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc_file
# The warning that clk and pclk share no period comes with every path query.
suppress_message STA 1010

# class and subclass of one hold path
proc path_class {start end} {
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} {
      regsub {\[[0-9]+\]$} [get_full_name $pin] {} bus
      return [list port $bus]
    }
  }
  set iterm [sta::sta_to_db_pin $end]
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set types {waddr_in "write address" raddr_in "read address" wdata_in "write data"
      wmask_in "write mask" wen_in "write enable" ren_in "read enable"}
    regsub {\[[0-9]+\]$} $pin {} bus
    if {![dict exists $types $bus]} {
      error "macro pin $pin of [get_full_name $end] has no type"
    }
    return [list macro [dict get $types $bus]]
  }
  regsub {x[0-9p]+_ASAP7.*$} $name {} family
  set unit top
  regexp {^([^.\[]+)(\[[0-9]+\])?\.} [[$iterm getInst] getName] -> unit
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
    switch -- $pin {
      SI {return [list scan $unit]}
      D {return [list data $unit]}
      SE {return [list enable SE]}
      SETN - RESETN {return [list reset $pin]}
    }
  }
  return [list other $family/$pin]
}

# hold paths through every buffer
set classes {macro scan data enable reset port other untimed}
set records [dict create]
set endpoints [dict create]
set mixed 0
set capped 0
foreach inst $buffers {
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] >= 1000} {
    incr capped
  }
  if {[llength $paths] == 0} {
    dict set records $name [list untimed - "" {} {}]
    continue
  }
  set worst ""
  set reached {}
  set served {}
  set classes_served {}
  # A slack query on a pin ends the life of the paths, so they are read first.
  set hits {}
  foreach path $paths {
    lappend hits [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
  }
  foreach hit $hits {
    lassign $hit slack start end
    set end_slack [get_property $end slack_min]
    if {![string is double -strict $slack] || ![string is double -strict $end_slack]} {
      error "hold path through $name to [get_full_name $end] has slack '$slack', endpoint '$end_slack'"
    }
    lassign [path_class $start $end] class subclass
    set end_name [get_full_name $end]
    lappend reached $end_name
    # The buffer serves the endpoints whose worst hold path runs through it.
    if {$slack - $end_slack < 0.01} {
      lappend served $end_name
      if {$class ni $classes_served} {
        lappend classes_served $class
      }
    }
    if {![dict exists $endpoints $end_name] || $slack < [lindex [dict get $endpoints $end_name] 2]} {
      set launch [expr {[$start is_top_level_port] ? "" : [sta::sta_to_db_inst [$start instance]]}]
      set capture [expr {[$end is_top_level_port] ? "" : [sta::sta_to_db_inst [$end instance]]}]
      dict set endpoints $end_name [list $class $subclass $slack [get_full_name $start] $launch $capture]
    }
    if {$worst eq "" || $slack < [lindex $worst 2]} {
      set worst [list $class $subclass $slack]
    }
  }
  if {[llength $classes_served] > 1} {
    incr mixed
  }
  dict set records $name [list {*}$worst $served $reached]
}
if {[dict size $endpoints] == 0} {
  error "no hold path runs through any of the [llength $buffers] hold buffers"
}

# buffer list for a later comparison
set handle [open $list_file w]
dict for {name record} $records {
  lassign $record class subclass slack served reached
  puts $handle [format "%s %s {%s} %s %d %d" $name $class $subclass $slack [llength $served] [llength $reached]]
}
close $handle

# Each buffer counts once, in the class of its worst hold path. An endpoint
# is served when its own worst hold path runs through a hold buffer, and
# reached when any of its hold paths does. Endpoints count in the class of
# their own path, so a buffer on a net with several loads can serve more than
# one class.
proc class_table {title names} {
  global classes records endpoints origins
  set count [dict create]
  set resizer [dict create]
  set eco [dict create]
  set served [dict create]
  set reached [dict create]
  foreach name $names {
    lassign [dict get $records $name] class subclass slack served_ends reached_ends
    dict incr count $class
    dict incr count $class/$subclass
    set origin [dict get $origins $name]
    dict incr $origin $class
    dict incr $origin $class/$subclass
    dict incr $origin total
    foreach {table ends} [list served $served_ends reached $reached_ends] {
      foreach end $ends {
        lassign [dict get $endpoints $end] end_class end_subclass
        dict set $table $end_class $end 1
        dict set $table $end_class/$end_subclass $end 1
        dict set $table total $end 1
      }
    }
  }
  puts ""
  puts $title
  puts [format "  %-30s %8s %8s %8s %8s %8s" class resizer eco buffers served reached]
  foreach class [concat $classes total] {
    set keys $class
    if {$class ne "total"} {
      lappend keys {*}[lsort -unique [concat [dict keys $count $class/*] [dict keys $reached $class/*]]]
    }
    foreach key $keys {
      set figures {}
      foreach table {resizer eco count served reached} {
        set value 0
        if {[dict exists [set $table] $key]} {
          set value [expr {$table in {served reached} ? [dict size [dict get [set $table] $key]] : [dict get [set $table] $key]}]
        }
        lappend figures $value
      }
      if {$key eq "total"} {
        lset figures 2 [llength $names]
      }
      set label [expr {$key eq $class ? $class : "  [string range $key [string length $class/] end]"}]
      puts [format "  %-30s %8d %8d %8d %8d %8d" $label {*}$figures]
    }
  }
}

# clock arrival at every clk register, midway between early and late
lassign [::clock_arrival::measure clk] clock_name arrivals means
if {[dict size $arrivals] == 0} {
  error "clk reaches no register in $database"
}
set arrival [dict create]
dict for {pin corners} $arrivals {
  dict set arrival [get_full_name $pin] $corners
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  set figures {}
  foreach fraction {0.0 0.1 0.5 0.9 1.0} {
    lappend figures [format %.1f [lindex $sorted [expr {int(round($fraction * $last))}]]]
  }
  return "[join $figures /] ps (min/p10/median/p90/max)"
}

proc histogram {values} {
  set bins [dict create]
  foreach value $values {
    dict incr bins [expr {int(floor($value / 10.0)) * 10}]
  }
  set parts {}
  foreach low [lsort -integer [dict keys $bins]] {
    lappend parts "$low:[dict get $bins $low]"
  }
  return [join $parts " "]
}

# Clock arrival at the capture register minus that at the launch register,
# for the served endpoints of one class. An input port launches at the mean
# arrival, the reference point of the port budgets.
proc arrival_report {title class names} {
  global records endpoints arrival means
  set ends [dict create]
  foreach name $names {
    foreach end [lindex [dict get $records $name] 3] {
      if {[lindex [dict get $endpoints $end] 0] eq $class} {
        dict set ends $end 1
      }
    }
  }
  if {[dict size $ends] == 0} {
    return
  }
  set counts [dict create "other leaf" 0 "same leaf" 0 "input port" 0 "off the clk tree" 0]
  set skews [dict create]
  foreach end [dict keys $ends] {
    lassign [dict get $endpoints $end] end_class subclass slack start launch capture
    regsub {/[^/]+$} $end {} capture_name
    set capture_clock $capture_name/CLK
    if {$capture eq "" || ![dict exists $arrival $capture_clock]} {
      dict incr counts "off the clk tree"
      continue
    }
    if {$launch eq ""} {
      set kind "input port"
      set launch_times $means
    } else {
      regsub {/[^/]+$} $start {} launch_name
      if {![dict exists $arrival $launch_name/CLK]} {
        dict incr counts "off the clk tree"
        continue
      }
      set kind [expr {[clock_leaf $launch] eq [clock_leaf $capture] ? "same leaf" : "other leaf"}]
      set launch_times [dict get $arrival $launch_name/CLK]
    }
    dict incr counts $kind
    foreach corner {slow fast} {
      dict lappend skews $corner [expr {1e12 * ([dict get $arrival $capture_clock $corner] - [dict get $launch_times $corner])}]
    }
  }
  puts ""
  puts "$title, $class: [dict size $ends] served endpoints"
  dict for {kind count} $counts {
    if {$count > 0} {
      puts "  launched from $kind: $count"
    }
  }
  dict for {corner values} $skews {
    puts "  capture minus launch clock arrival at $corner: [spread $values]"
    puts "    in 10 ps bins from their lower edge: [histogram $values]"
  }
}

# report
puts ""
puts "database $database"
puts "parasitics: $source; constraints: $sdc_file"
set parts {}
dict for {master count} $masters {
  lappend parts "$count $master"
}
set from_eco [llength [dict keys [dict filter $origins value eco]]]
puts "hold buffers: [llength $buffers] ([join $parts {, }]), $mixed of them serving more than one class"
puts "  [expr {[llength $buffers] - $from_eco}] named hold<N> by the resizer, $from_eco named eco_hold_<N> by the ECO's own rounds"
if {$capped > 0} {
  puts "$capped buffers reach 1000 or more endpoints, of which the first 1000 are counted"
}
set groups [list "all hold buffers" [dict keys $records]]

if {$earlier_file ne ""} {
  set earlier [dict create]
  set handle [open $earlier_file r]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} {
      error "cannot read '$line' in $earlier_file"
    }
    dict set earlier [lindex $line 0] 1
  }
  close $handle
  if {[dict size $earlier] == 0} {
    error "$earlier_file lists no buffer"
  }
  set added {}
  foreach name [dict keys $records] {
    if {![dict exists $earlier $name]} {
      lappend added $name
    }
  }
  set removed 0
  foreach name [dict keys $earlier] {
    if {![dict exists $records $name]} {
      incr removed
    }
  }
  puts "against $earlier_file: [llength $added] added, $removed removed"
  if {[llength $added]} {
    lappend groups "added hold buffers" $added
  }
}

foreach {title names} $groups {
  class_table $title $names
}
foreach {title names} $groups {
  foreach class {scan data port} {
    arrival_report $title $class $names
  }
}
