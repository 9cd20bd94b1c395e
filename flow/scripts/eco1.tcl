source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl
read_db $::env(ECO1_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the 1.0 hand-off database, read again after the SDC as in
# flow/scripts/eco.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(ECO1_RESULTS)
set report [open $output/eco1.rpt w]

proc note {text} {
  global report
  puts $report $text
  flush $report
  utl::info FLW 601 $text
}

# allocation write registers, worst setup slack at the slow corner
proc write_slack {} {
  set pins [get_pins -of_objects [get_cells {u_update.u1_write_*}] -filter "direction == input"]
  set path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  return [format %.1f [get_property [lindex $path 0] slack]]
}
note "u1_write setup slack before: [write_slack] ps (slow corner, 1.0 parasitics)"

if {![info exists ::env(ECO1_PATCH_ONLY)]} {
  remove_fillers
  source [file join [file dirname [info script]] global_route_setup.tcl]
  global_route -start_incremental
}

# netlist helpers
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}

proc buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc port_net {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 602 "no instance $name"
  }
  return $inst
}

# every net whose pins change is routed again
set touched [dict create]
set added {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set serial 0
proc new_net {} {
  global block serial
  set net [odb::dbNet_create $block eco1_net_$serial]
  incr serial
  return $net
}

proc new_inst {master_name x y} {
  global block serial added
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco1_cell_$serial]
  incr serial
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc location {inst} {
  return [$inst getLocation]
}

# new registers, each a twin of the bit-3 register of its word
set registers {
  {u_apb.apb_ctrl\[3\]$_DFF_P_} {u_apb.apb_ctrl\[4\]$_DFF_P_}
  {u_apb.apb_word\[3\]$_DFF_P_} {u_apb.apb_word\[6\]$_DFF_P_}
  {u_apb.apb_read_data\[3\]$_DFF_P_} {u_apb.apb_read_data\[4\]$_DFF_P_}
  {u_apb.core_ctrl\[3\]$_DFF_P_} {u_apb.core_ctrl\[4\]$_DFF_P_}
}

# Each new register takes the leaf of its own tree whose buffer is nearest.
# Leaves are the clock nets driven by a buffer whose name carries the tree of
# the template's leaf (clknet_leaf_*_clk_regs, clknet_2_*__leaf_apb_pclk).
proc nearest_leaf {template_net x y} {
  global block
  regsub {_[0-9]+_(_?leaf)} [$template_net getName] {_*_\1} pattern
  regsub {leaf_[0-9]+_} $pattern {leaf_*_} pattern
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![buffer [$source getInst]]} {
      continue
    }
    lassign [location [$source getInst]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 603 "no leaf net matches $pattern"
  }
  return $best
}

set twin [dict create]
set register_net [dict create]
foreach {template_name name} $registers {
  set template [find_inst $template_name]
  lassign [location $template] x y
  set register [new_inst [[$template getMaster] getName] $x $y]
  $register rename $name
  foreach pin {CLK SE} {
    set net [[$template findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      set net [nearest_leaf $net $x $y]
    }
    connect [$register findITerm $pin] $net
  }
  set q [new_net]
  connect [$register findITerm QN] $q
  dict set twin [[[$template findITerm QN] getNet] getName] $q
  dict set register_net $name $q
  note "register $name on [[[$register findITerm CLK] getNet] getName]"
}

# the written data bit is the twin of bit 3
dict set twin apb_pwdata\[3\] [$block findNet apb_pwdata\[4\]]

# Each cell in the fan-in of a bit-3 register that depends on bit 3 is
# copied with the bit-4 nets; the rest of the cone is shared. Repair buffers
# are not copied, except the port buffers.
proc twin_net {net} {
  global twin block
  set name [$net getName]
  if {[dict exists $twin $name]} {
    return [dict get $twin $name]
  }
  set source [driver $net]
  if {$source eq "NULL" || [sequential [$source getInst]]} {
    dict set twin $name $net
    return $net
  }
  set inst [$source getInst]
  set inputs {}
  set changed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set copy [twin_net [$iterm getNet]]
      if {$copy ne [$iterm getNet]} {
        set changed 1
      }
      lappend inputs [[$iterm getMTerm] getName] $copy
    }
  }
  if {!$changed} {
    dict set twin $name $net
    return $net
  }
  if {[buffer $inst] && ![port_net $net]} {
    set from_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [port_net [$iterm getNet]]} {
        set from_port 1
      }
    }
    if {!$from_port} {
      set copy [lindex $inputs 1]
      dict set twin $name $copy
      return $copy
    }
  }
  lassign [location $inst] x y
  set cell [new_inst [[$inst getMaster] getName] $x $y]
  foreach {pin input} $inputs {
    connect [$cell findITerm $pin] $input
  }
  set copy [new_net]
  connect [output_iterm $cell] $copy
  dict set twin $name $copy
  note "copy of [$inst getName] ([[$inst getMaster] getName]) as [$cell getName]"
  return $copy
}

foreach {template_name name} $registers {
  set template [find_inst $template_name]
  set register [find_inst $name]
  connect [$register findITerm D] [twin_net [[$template findITerm D] getNet]]
}

# apb_prdata[4] leaves its tie cell for a twin of the bit-3 output buffer
set port_net [[$block findBTerm apb_prdata\[4\]] getNet]
set tie [driver $port_net]
if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]
    || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 604 "apb_prdata\[4\] is not driven by a tie cell alone"
}
set tie_name [[$tie getInst] getName]
touch $port_net
odb::dbInst_destroy [$tie getInst]
note "tie cell $tie_name removed"

set buffer_template [[driver [[$block findBTerm apb_prdata\[3\]] getNet]] getInst]
set port_box [[lindex [[$block findBTerm apb_prdata\[4\]] getBPins] 0] getBBox]
set cell [new_inst [[$buffer_template getMaster] getName] [$port_box xMin] [$port_box yMin]]
foreach iterm [$buffer_template getITerms] {
  if {[$iterm isInputSignal]} {
    connect [$cell findITerm [[$iterm getMTerm] getName]] [twin_net [$iterm getNet]]
  }
}
connect [output_iterm $cell] $port_net
note "output buffer [$cell getName] drives apb_prdata\[4\]"

# the new input buffer goes beside its pin
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [$block findNet apb_pwdata\[4\]]} {
      set box [[lindex [[$block findBTerm apb_pwdata\[4\]] getBPins] 0] getBBox]
      $inst setLocation [$box xMin] [$box yMin]
    }
  }
}

# scan: each new register follows its template in the template's chain
set chains_in [open $::env(ECO1_CHAINS) r]
set chain_lines [split [string trim [read $chains_in]] "\n"]
close $chains_in
foreach {template_name name} $registers {
  set template [find_inst $template_name]
  set register [find_inst $name]
  set plain [string map {\\ {}} $template_name]
  set index [lsearch -regexp $chain_lines "^\\d+ \\d+ flop [string map {[ \\[ ] \\] $ \\$ . \\.} $plain] "]
  if {$index < 0} {
    utl::error FLW 605 "$plain is on no scan chain"
  }
  lassign [lindex $chain_lines $index] chain position kind flop clock
  set next [lindex $chain_lines [expr {$index + 1}]]
  set template_q [[$template findITerm QN] getNet]
  if {[lindex $next 0] eq $chain} {
    set next_inst [find_inst [string map {[ \\[ ] \\]} [lindex $next 3]]]
    set next_pin [expr {[lindex $next 2] eq "lockup" ? "D" : "SI"}]
    set next_iterm [$next_inst findITerm $next_pin]
    if {[$next_iterm getNet] ne $template_q} {
      utl::error FLW 606 "[lindex $next 3]/$next_pin is not on the output of $plain"
    }
    connect $next_iterm [dict get $register_net $name]
  } else {
    utl::error FLW 607 "$plain ends its chain"
  }
  connect [$register findITerm SI] $template_q
  set chain_lines [linsert $chain_lines [expr {$index + 1}] \
    "$chain 0 flop [string map {\\ {}} $name] $clock"]
  note "scan: [string map {\\ {}} $name] follows $plain on chain $chain"
}
set renumbered {}
set count [dict create]
foreach line $chain_lines {
  lassign [split $line] chain position kind name clock
  dict incr count $chain
  lappend renumbered [join [list $chain [expr {[dict get $count $chain] - 1}] $kind $name $clock]]
}
set chains_out [open $output/scan_chains.txt w]
puts $chains_out [join $renumbered "\n"]
close $chains_out
dict for {chain length} $count {
  note "chain $chain: $length cells"
}

# sequential endpoints in the fan-out of a cell, by unit
proc reached_units {inst} {
  set todo [list $inst]
  set seen [dict create]
  set units [dict create]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set out [output_iterm $cell]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    if {[port_net [$out getNet]]} {
      dict set units port 1
    }
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[sequential $load]} {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          regexp {^[^.]*} [$load getName] unit
          dict set units $unit 1
        }
      } else {
        lappend todo $load
      }
    }
  }
  return [dict keys $units]
}

# The loads of a control net, through buffers and inverters, that reach
# only the update unit, by the net and polarity that they sit on. Scan
# inputs and the register's own hold path are left alone.
proc update_loads {net polarity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[sequential $load]} {
      continue
    }
    if {[buffer $load]} {
      lappend found {*}[update_loads [[output_iterm $load] getNet] $polarity]
    } elseif {[inverter $load]} {
      lappend found {*}[update_loads [[output_iterm $load] getNet] [expr {!$polarity}]]
    } else {
      set units [reached_units $load]
      if {$units eq "u_update"} {
        lappend found [list $net $polarity $iterm]
      } elseif {"u_update" in $units} {
        utl::error FLW 608 "[$load getName] on [$net getName] reaches the update unit and $units"
      }
    }
  }
  return $found
}

# ALLOC_OFF joins each kind disable at the update unit's loads:
# ~(ctrl[k] | alloc_off) on the registers' inverted outputs, and
# ctrl[k] | alloc_off where an inverter gave the true value.
set alloc_off_n [dict get $register_net {u_apb.core_ctrl\[4\]$_DFF_P_}]
set alloc_off NULL
foreach iterm [$alloc_off_n getITerms] {
  if {[$iterm isInputSignal] && [inverter [$iterm getInst]]} {
    set alloc_off [[output_iterm [$iterm getInst]] getNet]
  }
}
if {$alloc_off eq "NULL"} {
  utl::error FLW 609 "no inverter on the ALLOC_OFF register's output"
}

proc gate {master a b pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set cell [new_inst $master $x $y]
  connect [$cell findITerm A] $a
  connect [$cell findITerm B] $b
  set net [new_net]
  connect [$cell findITerm Y] $net
  foreach iterm $pins {
    connect $iterm $net
  }
  return $cell
}

foreach k {1 2 3} {
  set register [find_inst "u_apb.core_ctrl\\\[$k\\\]\$_DFF_P_"]
  set groups [dict create]
  foreach load [update_loads [[$register findITerm QN] getNet] 0] {
    lassign $load net polarity iterm
    dict lappend groups "[$net getName] $polarity" $iterm
  }
  if {![dict size $groups]} {
    utl::error FLW 610 "core_ctrl\[$k\] has no load in the update unit"
  }
  dict for {key pins} $groups {
    lassign $key net_name polarity
    set net [$block findNet $net_name]
    if {$polarity} {
      set cell [gate OR2x2_ASAP7_75t_L $net $alloc_off $pins]
    } else {
      set cell [gate AND2x2_ASAP7_75t_L $net $alloc_off_n $pins]
    }
    note "ctrl\[$k\]: [$cell getName] ([[$cell getMaster] getName]) on $net_name for [llength $pins] update loads"
  }
}

# The base table's miss write: the resolve's base collision (the OR over the
# records of select and stored collision) is also raised by ALLOC_OFF, and
# it has no other use.
set reach [dict create]
foreach record {0 1 2 3 4 5 6 7} {
  set start [[[find_inst "u_records.g_record\\\[$record\\\].record_base\\\[48\\\]\$_DFF_P_"] findITerm QN] getNet]
  set todo [list $start]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [sequential [$iterm getInst]]} {
        continue
      }
      set out [[output_iterm [$iterm getInst]] getNet]
      if {![dict exists $seen [$out getName]]} {
        dict set seen [$out getName] 1
        dict incr reach [$out getName]
        lappend todo $out
      }
    }
  }
}
set collision NULL
foreach net_name [dict keys $reach] {
  if {[dict get $reach $net_name] == 8} {
    set collision [$block findNet $net_name]
    break
  }
}
if {$collision eq "NULL"} {
  utl::error FLW 611 "no net joins the collision bits of all eight records"
}
set pins {}
foreach iterm [$collision getITerms] {
  if {[$iterm isInputSignal]} {
    if {[reached_units [$iterm getInst]] ne "u_update"} {
      utl::error FLW 612 "[[$iterm getInst] getName] on the base collision leaves the update unit"
    }
    lappend pins $iterm
  }
}
set cell [gate OR2x2_ASAP7_75t_L $collision $alloc_off $pins]
note "base miss write: [$cell getName] on [$collision getName] for [llength $pins] loads"

# sizes of the patch, before repair
note "cells added by the patch: [llength $added]"
note "nets changed by the patch: [dict size $touched]"
if {[info exists ::env(ECO1_PATCH_ONLY)]} {
  write_db $output/eco1_patch.odb
  exit
}

# Only the new cells are legalized, and the start cells keep their places and
# sizes: repairs may buffer and size the new cells alone.
set patched_cells [$block getInsts]
foreach inst $patched_cells {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# The SDC is read again, because its exceptions were bound to the pins of
# 1.0 (the held word's apb_word[6] would otherwise be timed into clk).
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
set margin 2.0
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
foreach inst $patched_cells {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# cells that repair added, and their nets
set known [dict create]
foreach inst $patched_cells {
  dict set known [$inst getName] 1
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
note "cells added after repair: [llength $new_cells]"
note "u1_write setup slack after: [write_slack] ps (slow corner, estimated parasitics on changed nets)"

# touched nets lose their wires and are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net isSpecial] || [$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $output/eco_congestion.rpt

write_db $output/eco_groute.odb
write_sdc -no_timestamp $output/eco_groute.sdc
close $report
