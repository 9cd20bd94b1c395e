#!/bin/sh
# usage: scripts/check_shift_capture.tcl DATABASE.odb [SCAN_EN]; openroad skips the exec line \
exec env CHECK_ARGS="$*" openroad -no_splash -exit -threads 4 "$0"

# Proof for the hold exceptions of shift.sdc: every endpoint of the paths
# from u_apb.apb_word into the clk tree, and the first stage of the request
# synchronizer, must be an input that no register takes while scan_en is 1. For each endpoint the
# check reads the netlist (the cell and the logic value of its scan enable
# under shift.sdc's case analysis) and the cell's Liberty function (the next
# state, or the clock gate's state table, evaluated for every input value).
# An endpoint of any other kind fails. SCAN_EN, 0 or 1, overrides the case
# analysis of scan_en after shift.sdc is read: 0 is the planted fault.

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![info exists ::env(CHECK_ARGS)] || [llength $::env(CHECK_ARGS)] ni {1 2}} {
  error "usage: scripts/check_shift_capture.tcl DATABASE.odb \[SCAN_EN\]"
}
set database [file normalize [lindex $::env(CHECK_ARGS) 0]]
set scan_en_override [lindex $::env(CHECK_ARGS) 1]
if {[info exists ::env(FLOW_CONSTRAINTS_DIR)]} {
  set sdc_file [file normalize $::env(FLOW_CONSTRAINTS_DIR)/shift.sdc]
} else {
  set sdc_file $project/flow/constraints/shift.sdc
}
foreach file [list $database $sdc_file] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries; the sequential ones are kept for the functions
set seq_libs {}
foreach vt {LVT SLVT RVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    if {![file isfile $lib_dir/$file]} {
      error "missing library $lib_dir/$file"
    }
    read_liberty $lib_dir/$file
    if {[string match *SEQ* $file]} {
      lappend seq_libs $lib_dir/$file
    }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database
read_sdc $sdc_file
puts "constraints: $sdc_file"
if {$scan_en_override ne ""} {
  set_case_analysis $scan_en_override [get_ports scan_en]
  puts "note scan_en held at $scan_en_override for this run"
}

# the text of one cell's group in the sequential libraries
proc cell_text {name} {
  global seq_libs
  foreach file $seq_libs {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set start [string first "cell ($name)" $text]
    if {$start >= 0} {
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      if {$end < 0} {
        set end [string length $text]
      }
      return [string range $text $start $end]
    }
  }
  error "cell $name is in no sequential library"
}

# value of a Liberty expression (!, *, +, parentheses, pin names) for the
# values in the dict; any other token stops the check
proc liberty_value {expression values} {
  set tcl ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\S} $expression] {
    switch -- $token {
      "!" { append tcl "!" }
      "*" { append tcl " && " }
      "+" { append tcl " || " }
      "(" - ")" { append tcl $token }
      default {
        if {![dict exists $values $token]} {
          error "cannot evaluate '$token' in \"$expression\""
        }
        append tcl [dict get $values $token]
      }
    }
  }
  return [expr $tcl]
}

# a scan flop's next state with SE = 1 depends on SI and not on D
proc scan_flop_proven {master} {
  if {![regexp {next_state : "([^"]+)"} [cell_text $master] -> next]} {
    error "no next_state in $master"
  }
  foreach si {0 1} {
    set states {}
    foreach d {0 1} {
      lappend states [liberty_value $next [dict create D $d SI $si SE 1]]
    }
    if {[lindex $states 0] != [lindex $states 1]} {
      return 0
    }
    dict set by_si $si [lindex $states 0]
  }
  return [expr {[dict get $by_si 0] != [dict get $by_si 1]}]
}

# a clock gate with SE high is open whatever ENA is: every state-table row
# with SE = H and a low clock gives H
proc clock_gate_proven {master} {
  set text [cell_text $master]
  if {![regexp {statetable \("CLK ENA SE", "IQ"\)[^"]*"([^"]+)"} $text -> table]} {
    error "no statetable (CLK ENA SE) in $master"
  }
  set rows 0
  foreach row [split $table ","] {
    set fields [regexp -all -inline {[^\s:\\]+} $row]
    if {[llength $fields] != 5} {
      error "cannot read state-table row '$row' of $master"
    }
    lassign $fields clk ena se state next
    if {$clk eq "L" && $se in {H -}} {
      incr rows
      if {$next ne "H"} {
        return 0
      }
    }
  }
  return [expr {$rows >= 2}]
}

set held_word [get_pins u_apb.apb_word*/CLK]
if {[llength $held_word] == 0} {
  error "no register of u_apb.apb_word in $database"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode a held word that synthesis put behind a gate launches
# no timed path. The endpoints are therefore found by walking the netlist
# forward from the held word through combinational cells, past none whose
# pin shift.sdc's case analysis holds constant, to the inputs of registers,
# clock gates and macros whose clock comes from the clk port.
proc is_storage {cell} {
  set master [get_property $cell ref_name]
  return [expr {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || $master eq "fakeregfile_128x64"}]
}

proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc clock_port {cell} {
  set pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0]
  for {set depth 0} {$pin ne "" && $depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return ""
    }
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] > 0} {
      return [get_full_name [lindex $port 0]]
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [get_pins [get_full_name $driver_cell]/A]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins [get_full_name $driver_cell]/CLK]
    } else {
      return ""
    }
  }
  return ""
}

set endpoints {}
set seen [dict create]
set frontier {}
foreach clock_pin $held_word {
  lappend frontier {*}[get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach driver $frontier {
    foreach load [net_loads $driver] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || [sta::pin_sim_logic_value $load] in {0 1}} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $load]
      if {[is_storage $cell]} {
        if {![get_property $load is_clock] && [clock_port $cell] eq "clk"} {
          lappend endpoints $load
        }
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $output] ni {0 1}} {
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
set paths $endpoints
if {[llength $endpoints] == 0} {
  fail "no path from u_apb.apb_word into the clk tree: the exception matches nothing"
}
# the first stage of the request synchronizer, the other shift exception
set first_stages [get_pins u_apb.u_request_sync.sync_first*/D]
if {[llength $first_stages] == 0} {
  fail "no pin u_apb.u_request_sync.sync_first*/D: the exception matches nothing"
}
lappend endpoints {*}$first_stages
set proven [dict create]
set kinds [dict create]
foreach pin $endpoints {
  set pin_name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match SDF* $master] && $lib_pin eq "D"} {
    set enable [get_pins [get_full_name $inst]/SE]
    set kind "scan flop D"
  } elseif {[string match ICG* $master] && $lib_pin eq "ENA"} {
    set enable [get_pins [get_full_name $inst]/SE]
    set kind "clock gate ENA"
  } else {
    fail "$pin_name ($master/$lib_pin) is no input that scan_en blocks"
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "1"} {
    fail "$pin_name: [get_full_name $enable] is '$value' in shift mode, not 1"
    continue
  }
  if {![dict exists $proven $master]} {
    dict set proven $master [expr {$kind eq "scan flop D" ? [scan_flop_proven $master] : [clock_gate_proven $master]}]
  }
  if {![dict get $proven $master]} {
    fail "$pin_name: the Liberty function of $master does not ignore $lib_pin when SE is 1"
    continue
  }
  dict incr kinds "$kind ($master)"
}
dict for {kind count} $kinds {
  puts [format "proven %5d endpoints: %s, SE = 1 in shift mode" $count $kind]
}
puts "[llength $paths] endpoints from u_apb.apb_word into the clk tree and [llength $first_stages] first stages, $failures unproven"
if {$failures} {
  puts "FAIL check_shift_capture"
  exit 1
}
puts "PASS check_shift_capture"
