# Scan chains again, in the order of the built clock trees. Sourced by
# cts_finish.tcl once the trees exist and before hold repair.
#
# The chains stitched at placement follow location only, so most neighbours
# sit on different clock leaves, and the skew and on-chip variation between
# leaves made nearly every scan input miss hold. Here each tree is walked
# depth first, nearest branch first, so that the flops of one leaf follow
# each other and the next leaf is mostly a sibling under the same buffer.
# The walk is then cut into equal chains. The pclk flops stay one run between
# two lockup latches, in the chain that holds the clk flop nearest to them,
# and no chain ends on a synchronizer's first stage, before a lockup latch or
# at scan_out.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc restitch_position {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# the loads of a clock net in walking order: flops as {flop INST} and
# branches below buffers and clock gates as {branch NET INST}
proc restitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend loads [list flop $inst]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL"} {
        lappend loads [list branch $below $inst]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend loads [list branch $below $inst]
      }
    }
  }
  return $loads
}

# depth-first walk from a clock net; at each net the nearest load to the
# last flop taken comes next
proc restitch_walk {net depth} {
  global restitch_cursor
  if {$depth > 64} {
    utl::error FLW 920 "clock tree deeper than 64 levels at [$net getName]"
  }
  set order {}
  set loads [restitch_loads $net]
  while {[llength $loads]} {
    set best 0
    set best_distance ""
    lassign $restitch_cursor cx cy
    for {set i 0} {$i < [llength $loads]} {incr i} {
      lassign [restitch_position [lindex $loads $i end]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set load [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    if {[lindex $load 0] eq "flop"} {
      set flop [lindex $load 1]
      lappend order $flop
      set restitch_cursor [restitch_position $flop]
    } else {
      lappend order {*}[restitch_walk [lindex $load 1] [expr {$depth + 1}]]
    }
  }
  return $order
}

proc restitch_tree {port} {
  global restitch_cursor
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 921 "no clock net on port $port"
  }
  set restitch_cursor [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  return [restitch_walk [$bterm getNet] 0]
}

proc is_first_stage {flop} {
  return [string match *sync_first* [$flop getName]]
}

# The last flop of a run must not be a synchronizer's first stage: it trades
# places with the nearest earlier flop of the run that is not one.
proc restitch_last_not_first_stage {run} {
  set end [expr {[llength $run] - 1}]
  set candidate $end
  while {$candidate >= 0 && [is_first_stage [lindex $run $candidate]]} {
    incr candidate -1
  }
  if {$candidate < 0} {
    utl::error FLW 922 "a chain run holds only synchronizer first stages"
  }
  set moved [lindex $run $candidate]
  lset run $candidate [lindex $run $end]
  lset run $end $moved
  return $run
}

# chains and flops as the placement stitched them
set place_file [file join $::env(RESULTS_DIR) scan_chains_place.txt]
set listing [open $place_file r]
set placed_flops 0
set placed_lockups {}
while {[gets $listing line] >= 0} {
  if {[llength $line] != 5} {
    utl::error FLW 923 "$place_file: cannot read '$line'"
  }
  lassign $line chain position kind name root
  if {$kind eq "flop"} {
    incr placed_flops
  } elseif {$kind eq "lockup"} {
    lappend placed_lockups $name
  } else {
    utl::error FLW 923 "$place_file: cannot read '$line'"
  }
}
close $listing
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

set core_order [restitch_tree clk]
set other_order [restitch_tree apb_pclk]
set total [expr {[llength $core_order] + [llength $other_order]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops || $total != $placed_flops} {
  utl::error FLW 924 "the clock trees reach $total scan flops, the design has $scan_flops and the placed chains $placed_flops"
}
if {[llength [lsort -unique $core_order]] != [llength $core_order]} {
  utl::error FLW 925 "a flop was reached twice on the clk tree"
}

# the host of the pclk run: the chain of the clk flop nearest to the pclk flops
set host -1
set anchor_flop ""
if {[llength $other_order]} {
  set sx 0
  set sy 0
  foreach flop $other_order {
    lassign [restitch_position $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $other_order]}]
  set cy [expr {$sy / [llength $other_order]}]
  set best ""
  for {set i 0} {$i < [llength $core_order]} {incr i} {
    set flop [lindex $core_order $i]
    if {[is_first_stage $flop]} {
      continue
    }
    lassign [restitch_position $flop] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  set host [expr {min($chains - 1, $nearest * $chains / [llength $core_order])}]
}

# equal chains; the host takes as many fewer clk flops as the pclk run holds
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {($c + 1) * $total / $chains - $c * $total / $chains}]
  if {$c == $host} {
    set length [expr {$length - [llength $other_order]}]
  }
  lappend lengths $length
}
set order {}
set first 0
for {set c 0} {$c < $chains} {incr c} {
  set last [expr {$first + [lindex $lengths $c] - 1}]
  set run [restitch_last_not_first_stage [lrange $core_order $first $last]]
  if {[llength $run] < 2} {
    utl::error FLW 926 "chain $c has fewer than two clk flops"
  }
  if {$c == $host} {
    # insert after the clk flop of this chain nearest to the pclk flops
    set best ""
    for {set i 0} {$i < [llength $run] - 1} {incr i} {
      set flop [lindex $run $i]
      if {[is_first_stage $flop]} {
        continue
      }
      lassign [restitch_position $flop] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set anchor $i
      }
    }
    set run [linsert $run [expr {$anchor + 1}] {*}[restitch_last_not_first_stage $other_order]]
  }
  lappend order $run
  set first [expr {$last + 1}]
}
if {$first != [llength $core_order]} {
  utl::error FLW 927 "the chains hold $first of [llength $core_order] clk flops"
}

# old lockup latches go; each chain crossing gets a new one
foreach name $placed_lockups {
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    utl::error FLW 928 "lockup latch $name of the placed chains is missing"
  }
  odb::dbInst_destroy $latch
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}
# their output nets, now without loads
foreach net [$block getNets] {
  if {[string match scan_lockup_* [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

set listing [open $chain_file w]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set other_flops [dict create]
foreach flop $other_order {
  dict set other_flops $flop 1
}
set chain_lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set in_buffer [$block findInst "scan_in_buffer_$c"]
  set out_buffer [$block findInst "scan_out_buffer_$c"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 929 "chain $c has no port buffers"
  }
  set previous [[$in_buffer findITerm Y] getNet]
  set previous_root ""
  set previous_flop ""
  set position 0
  foreach flop [lindex $order $c] {
    set root [expr {[dict exists $other_flops $flop] ? "apb_pclk" : "clk"}]
    # A latch open while the launching clock is low holds the bit across the
    # skew between the two clock trees.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$position"]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${c}_$position.q"]
      [$latch findITerm Q] connect $previous
      puts $listing "$c $position lockup [$latch getName] $previous_root"
      incr position
    }
    [$flop findITerm SI] connect $previous
    puts $listing "$c $position flop [string map {\\ {}} [$flop getName]] $root"
    incr position
    set previous [[$flop findITerm QN] getNet]
    set previous_root $root
    set previous_flop $flop
  }
  set out_pin [$out_buffer findITerm A]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    odb::dbNet_destroy $old_net
  }
  $out_pin connect $previous
  lappend chain_lengths [llength [lindex $order $c]]
}
close $listing

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {$longest - $shortest > 0.05 * $longest} {
  utl::error FLW 930 "chain lengths $chain_lengths differ by more than 5%"
}
utl::info FLW 931 "scan chains in clock-tree order: lengths $chain_lengths, order in $chain_file"
