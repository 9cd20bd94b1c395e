# usage, in the flow's environment (make ... run RUN_SCRIPT=...):
#   CHECK_DESIGN=file.odb|file.def openroad -exit scripts/check_floorplan.tcl

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  upvar failures failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# tie cells are placed at the floorplan already, so a placed design is one
# with most of its cells placed
set placed_cells 0
foreach inst $cells {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set placed [expr {$placed_cells > [llength $cells] / 2}]

# utilization, judged on the floorplan before placement adds buffers
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(FLOORPLAN_UTILIZATION)
if {!$placed} {
  result utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% against %s%% within 1 point" $utilization $target]
} else {
  puts [format "note utilization            %.2f%% after placement, judged at the floorplan" $utilization]
}

# outline, against the configuration and its aspect
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set matches 1
foreach found $outline wanted [list $die_x0 $die_y0 $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1] {
  if {abs($found - $wanted) > 0.0005} {
    set matches 0
  }
}
set die_aspect [expr {[um [$die dx]] / [um [$die dy]]}]
set core_aspect [expr {[um [$core dx]] / [um [$core dy]]}]
set aspect $::env(FLOORPLAN_ASPECT)
result outline [expr {$matches && abs($die_aspect - $aspect) < 0.001 && abs($core_aspect - $aspect) < 0.001}] \
  [format "die %.2f x %.2f um (%.1f um2), core %.2f x %.2f um, aspect %.3f and %.3f against %s" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] \
    [um [$core dx]] [um [$core dy]] $die_aspect $core_aspect $aspect]

# keep-outs
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set missing {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo_x && [$area yMin] <= [$box yMin] - $halo_y
        && [$area xMax] >= [$box xMax] + $halo_x && [$area yMax] >= [$box yMax] + $halo_y} {
      set covered 1
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$area xMax]
        && [$area yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$area yMax]} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend missing [$inst getName]
  }
}
result keep-outs [expr {[llength $macros] > 0 && [llength $missing] == 0}] \
  "[llength $macros] macros, halo $::env(MACRO_HALO_X) x $::env(MACRO_HALO_Y) um, missing: [llength $missing] $missing"

# pin sides
set sides {
  fetch_* north pred_* north clk north rst_n north
  res_* south apb_* west scan_* east
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set expected $side
      break
    }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set found north
      } elseif {[$box yMin] == [$die yMin]} {
        set found south
      } elseif {[$box xMin] == [$die xMin]} {
        set found west
      } elseif {[$box xMax] == [$die xMax]} {
        set found east
      }
    }
  }
  if {$expected eq "" || $found ne $expected} {
    lappend wrong "[$bterm getName] ($found)"
  }
}
result "pin sides" [expr {$count > 0 && [llength $wrong] == 0}] \
  "$count ports, misplaced: [llength $wrong] [lrange $wrong 0 9]"

# macro orientation: pairs face each other, the left one mirrored
set channel $::env(MACRO_CHANNEL_WIDTH)
set strip $::env(MACRO_STRIP_WIDTH)
set tagged [expr {[llength $macros] - 2}]
set expected_pairs [expr {2 + ($tagged >= 5) + ($tagged >= 6)}]
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set pairs 0
set problems {}
foreach inst $ordered {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
}
foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
  set space [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && abs($space - $channel) <= 1.0} {
    incr pairs
  }
  if {[$left getOrient] eq "MY" && $space < $strip - 1.0} {
    lappend problems "[$left getName] faces [$right getName] at [format %.2f $space] um"
  }
  if {[$right getOrient] eq "R0" && $space < $strip - 1.0} {
    lappend problems "[$right getName] faces [$left getName] at [format %.2f $space] um"
  }
}
result "macro orientation" [expr {$pairs == $expected_pairs && [llength $problems] == 0}] \
  "$pairs of $expected_pairs pairs facing across $channel um with the left one MY; [join $problems {, }]"

# macro band
set bottoms {}
foreach inst $macros {
  lappend bottoms [[$inst getBBox] yMin]
}
set bottoms [lsort -unique -integer $bottoms]
set band_low [um [lindex $bottoms 0]]
set band_high [um [expr {[lindex $bottoms 0] + [[[lindex $macros 0] getMaster] getHeight]}]]
set offset [expr {($band_low + $band_high) / 2.0 - [um [expr {([$core yMin] + [$core yMax]) / 2}]]}]
result "macro band" [expr {[llength $bottoms] == 1 && abs($offset) <= 2.16}] \
  [format "y %.2f to %.2f um, %.2f um from the core centre, %d row(s)" $band_low $band_high $offset [llength $bottoms]]

# Every point of every macro lies within half an M7 pitch of a strap of
# each supply, since the macros take their supply from M5 straps that M6
# joins to M7.
set reach_limit 10.8
set worst_reach 0.0
set worst_macro ""
set strap_counts {}
foreach net_name {VDD VSS} {
  set centres {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
          lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        }
      }
    }
  }
  set centres [lsort -real -unique $centres]
  lappend strap_counts "[llength $centres] $net_name"
  if {[llength $centres] == 0} {
    set worst_reach 1e9
    continue
  }
  foreach inst $macros {
    set box [$inst getBBox]
    for {set x [um [$box xMin]]} {$x <= [um [$box xMax]] + 0.001} {set x [expr {$x + 0.1}]} {
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - $centre))}]
      }
      if {$nearest > $worst_reach} {
        set worst_reach $nearest
        set worst_macro "[$inst getName] to $net_name"
      }
    }
  }
}
result "M7 reach" [expr {[llength $macros] > 0 && $worst_reach <= $reach_limit + 0.005}] \
  [format "straps on M7: %s; farthest macro point %.2f um (%s), limit %.1f um" \
    [join $strap_counts {, }] $worst_reach $worst_macro $reach_limit]

# routing layers
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set supply_layer [$tech findLayer $::env(SUPPLY_PIN_LAYER)]
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(SUPPLY_PIN_LAYER) ne "M9"} {
  lappend problems "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), supply pins $::env(SUPPLY_PIN_LAYER)"
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && $level != [$supply_layer getRoutingLevel]} {
        lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      } elseif {$supply} {
        incr supply_pins
      } elseif {$level > [$max_layer getRoutingLevel]} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set top_supply {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [$max_layer getRoutingLevel]} {
        if {!$supply} {
          lappend problems "[$net getName] on [[$box getTechLayer] getName]"
        } else {
          dict set top_supply [$net getName] [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $top_supply $net $layer]} {
      lappend problems "no $net straps on $layer"
    }
  }
}
result "routing layers" [expr {$supply_pins > 0 && [llength $problems] == 0}] \
  "signals to $::env(MAX_ROUTING_LAYER), $supply_pins supply pin shapes on $::env(SUPPLY_PIN_LAYER); [join [lrange $problems 0 9] {, }]"

# scan chains, traced back from scan_out through flops, lockup latches and buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chain_inputs {SDF* SI DLL* D BUF* A HB* A INV* A}
set chains $::env(SCAN_CHAINS)
set lengths {}
set problems {}
set stitched 0
for {set index 0} {$index < $chains} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set end [$block findBTerm "scan_out\[$index\]"]
  if {$start eq "NULL" || $end eq "NULL"} {
    lappend problems "no scan_in or scan_out $index"
    continue
  }
  set net [$end getNet]
  set length 0
  while {$net ne "NULL" && $net ne [$start getNet]} {
    set inst [driver_of $net]
    set net "NULL"
    if {$inst eq ""} {
      break
    }
    foreach {pattern pin} $chain_inputs {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set net [[$inst findITerm $pin] getNet]
        if {$pattern eq "SDF*"} {
          incr length
        }
        break
      }
    }
  }
  if {$net ne "NULL" && $length > 0} {
    incr stitched
    lappend lengths $length
  } else {
    lappend problems "chain $index broken after $length flops"
  }
}
set stitch_step [expr {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && [string match *scan_stitch* $::env(POST_GLOBAL_PLACE_TCL)]}]
if {$stitched == 0 && (!$stitch_step || !$placed)} {
  puts "note scan chains             not stitched yet, so not judged"
} else {
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}]
  result "scan chains" [expr {$stitched == $chains && $balanced && [llength $problems] == 0}] \
    "$stitched of $chains chains, lengths $shortest to $longest; [join $problems {, }]"
}

puts "$failures check(s) failed on $design"
exit [expr {$failures > 0}]
