source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl
read_db $::env(ECO2_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the start database, read again after the SDC as in
# flow/scripts/eco.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO2_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO2_SPEF)
}
set block [ord::get_db_block]
set output $::env(ECO2_RESULTS)
set report [open $output/eco2.rpt w]

proc note {text} {
  global report
  puts $report $text
  flush $report
  utl::info FLW 621 $text
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 622 "no instance $name"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the register that drives a net, through buffers
proc source_register {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# registers in the fan-in cone of a net, back to registers and ports
proc cone_registers {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] && [dict size $seen] < 256} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set source [driver $net]
    if {$source eq "NULL" || [dict exists $seen [[$source getInst] getName]]} {
      continue
    }
    set inst [$source getInst]
    dict set seen [$inst getName] 1
    if {[regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return $found
}

# the worst slack into a register's D pin, or "no path" where no constrained
# path ends there (the hold check of a crossing that func.sdc excludes)
proc d_slack {register corner kind} {
  set path [lindex [find_timing_paths -to [get_pins "[$register getName]/D"] -path_delay $kind -corner $corner] 0]
  if {$path eq "" || $path eq "NULL"} {
    return "no path"
  }
  return "[format %.1f [get_property $path slack]] ps"
}

source [file join [file dirname [info script]] global_route_setup.tcl]
global_route -start_incremental

# Each synchronizer flop takes its data through a NOR2 whose other input is
# the core reset. That input moves to the data net, so the gate becomes an
# inverter of the data and the core reset no longer clears the flop.
set stages {
  {u_apb.u_request_sync.sync_first$_DFF_P_} {u_apb.apb_request$_DFF_P_}
  {u_apb.u_request_sync.sync_second$_DFF_P_} {u_apb.u_request_sync.sync_first$_DFF_P_}
}
set touched {}
foreach {name data_name} $stages {
  set register [find_inst $name]
  set data_register [find_inst $data_name]
  note "[$register getName] D slack before: setup [d_slack $register slow max] (slow), hold [d_slack $register fast min] (fast)"
  set gate [[driver [[$register findITerm D] getNet]] getInst]
  if {![regexp {^NOR2x} [[$gate getMaster] getName]]} {
    utl::error FLW 623 "[$register getName] is driven by [[$gate getMaster] getName], not a NOR2"
  }
  set data_pin NULL
  set reset_pin NULL
  foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    if {[source_register [$iterm getNet]] eq $data_register} {
      set data_pin $iterm
    } else {
      set reset_pin $iterm
    }
  }
  if {$data_pin eq "NULL" || $reset_pin eq "NULL"} {
    utl::error FLW 624 "[$gate getName] does not join [$data_register getName] with another net"
  }
  # the reset is the synchronizer's output or, in scan mode, rst_n itself
  set reset_cone [cone_registers [$reset_pin getNet]]
  if {[lsearch -glob $reset_cone {u_core_reset.sync_second*}] < 0 || [llength $reset_cone] != 1} {
    utl::error FLW 625 "[$gate getName]/[[$reset_pin getMTerm] getName] is not on the core reset (cone: $reset_cone)"
  }
  set data_net [$data_pin getNet]
  set reset_net [$reset_pin getNet]
  $reset_pin disconnect
  $reset_pin connect $data_net
  lappend touched $data_net $reset_net
  note "[$gate getName] ([[$gate getMaster] getName]): [[$reset_pin getMTerm] getName] moved from [$reset_net getName] to [$data_net getName]"
}

# the changed nets lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets to route again: [llength $touched]"
global_route -end_incremental -congestion_report_file $output/eco_congestion.rpt

foreach {name data_name} $stages {
  set register [find_inst $name]
  note "[$register getName] D slack after: setup [d_slack $register slow max] (slow), hold [d_slack $register fast min] (fast), start parasitics"
}

write_db $output/eco_groute.odb
write_sdc -no_timestamp $output/eco_groute.sdc
close $report
