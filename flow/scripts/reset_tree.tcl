set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree limits
# Nets hold at most 16 loads, well inside the sign-off fanout limit of 24, so
# that no later repair has to split them again.
set ::reset_tree_fanout 16
# A driver is sized to carry about 4 fF per unit of drive strength, which
# holds its output slew near 55 ps at SS. Wires are counted at the flow's
# 0.17 fF/um for signal routing, along a spanning tree of the pins.
set ::reset_tree_load_per_drive 4.0
set ::reset_tree_wire_capacitance [expr {0.17 / $dbu}]

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1} {
        utl::error FLW 940 "[$inst getName] ([[$inst getMaster] getName]) does not drive exactly one net"
    }
    return [lindex $nets 0]
}

# loads of a net seen through its buffers, and those buffers
# A buffer that drives a port is kept as a load, with its port.
proc reset_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![llength [[output_net $inst] getBTerms]]} {
            lassign [reset_loads [output_net $inst]] below inside
            lappend loads {*}$below
            lappend buffers $inst {*}$inside
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

proc combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

proc pin_capacitance {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::reset_tree_pin_capacitance($key)]} {
        set capacitance 0.0
        foreach pin [get_lib_pins -quiet */$key] {
            set capacitance [expr {max($capacitance, [get_property $pin capacitance])}]
        }
        set ::reset_tree_pin_capacitance($key) $capacitance
    }
    return $::reset_tree_pin_capacitance($key)
}

# pin capacitance plus the wire along a minimum spanning tree, in fF
proc load_capacitance {driver_x driver_y loads} {
    set capacitance 0.0
    set points [list [list $driver_x $driver_y]]
    foreach load $loads {
        lassign $load x y iterm
        set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
        lappend points [list $x $y]
    }
    set length 0
    set distances {}
    foreach point [lrange $points 1 end] {
        lassign $point x y
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set points [lrange $points 1 end]
    while {[llength $points]} {
        set nearest 0
        for {set i 1} {$i < [llength $distances]} {incr i} {
            if {[lindex $distances $i] < [lindex $distances $nearest]} {
                set nearest $i
            }
        }
        incr length [lindex $distances $nearest]
        lassign [lindex $points $nearest] new_x new_y
        set points [lreplace $points $nearest $nearest]
        set distances [lreplace $distances $nearest $nearest]
        for {set i 0} {$i < [llength $points]} {incr i} {
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
            if {$distance < [lindex $distances $i]} {
                lset distances $i $distance
            }
        }
    }
    return [expr {$capacitance + $length * $::reset_tree_wire_capacitance}]
}

# smallest usable cell of the master's family and threshold voltage for the load
proc sized_master {master load} {
    if {![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family strength fast vt]} {
        utl::error FLW 942 "cannot tell the drive strength of [$master getName]"
    }
    set candidates {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            set name [$other getName]
            if {![regexp "^[string map {. \\.} $family](\\d+)(f?)$vt\$" $name -> other_strength other_fast]} {
                continue
            }
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            if {$cell eq "" || [get_property $cell dont_use]} {
                continue
            }
            lappend candidates [list $other_strength [expr {$other_fast ne ""}] $other]
        }
    }
    set candidates [lsort -integer -index 1 $candidates]
    set candidates [lsort -integer -index 0 $candidates]
    if {![llength $candidates]} {
        utl::error FLW 943 "no usable cell of the family of [$master getName]"
    }
    foreach candidate $candidates {
        if {[lindex $candidate 0] * $::reset_tree_load_per_drive >= $load} {
            return [lindex $candidate 2]
        }
    }
    return [lindex $candidates end 2]
}

# Points are split across their longer side, in proportion to the number of
# clusters that each half will hold, until a cluster holds at most the fanout
# and spans at most the given distance.
proc reset_clusters {points span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {($count + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]
    if {$parts == 1 && max($width, $height) <= $span} {
        return [list $points]
    }
    set parts [expr {max($parts, 2)}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    return [concat [reset_clusters [lrange $sorted 0 $cut-1] $span] [reset_clusters [lrange $sorted $cut end] $span]]
}

# synchronizer output
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.sync_second*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 1} {
    utl::error FLW 944 "expected one register u_core_reset.sync_second, found [llength $registers]"
}
set register [lindex $registers 0]
set bypass_loads [lindex [reset_loads [output_net $register]] 0]
if {[llength $bypass_loads] != 1} {
    utl::error FLW 947 "[$register getName] drives [llength $bypass_loads] loads, not one scan-mode bypass gate"
}

# reset nets
# Each net's loads are taken through its buffers. A net with one load is a
# bypass gate's input. A gate whose own output reaches more loads than the
# fanout limit continues the reset (the inverted reset, or the reset merged
# with an enable) and stays on its input net unbuffered, ahead of everything
# else on that net. Its output net gets a tree of its own.
set fanout_limit 24
set queue [list [output_net $register]]
set reset_nets {}
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    if {[llength $reset_nets] == 8} {
        utl::error FLW 945 "the core reset passes more than eight nets after [$register getName]"
    }
    lassign [reset_loads $net] loads buffers
    set direct {}
    set others {}
    if {[llength $loads] == 1} {
        set gate [[lindex $loads 0] getInst]
        if {![combinational $gate]} {
            utl::error FLW 946 "the core reset net [$net getName] ends at [$gate getName] ([[$gate getMaster] getName])"
        }
        set direct $loads
        lappend queue [output_net $gate]
    } else {
        foreach load $loads {
            set gate [$load getInst]
            if {[combinational $gate]} {
                set gate_net [output_net $gate]
                if {[llength [lindex [reset_loads $gate_net] 0]] > $fanout_limit} {
                    lappend direct $load
                    lappend queue $gate_net
                    continue
                }
            }
            lappend others $load
        }
    }
    lappend reset_nets [list $net $direct $others $buffers]
}
set widest 0
foreach entry $reset_nets {
    set widest [expr {max($widest, [llength [lindex $entry 2]])}]
}
if {$widest <= $fanout_limit} {
    utl::error FLW 948 "no net after [$register getName] reaches more than $fanout_limit loads"
}

# old buffers
# The flags of an earlier run are cleared first, because odb refuses to
# disconnect a pin from a dont_touch net.
set removed 0
foreach entry $reset_nets {
    lassign $entry net direct others buffers
    $net setDoNotTouch 0
    foreach buffer $buffers {
        [output_net $buffer] setDoNotTouch 0
    }
    foreach load [concat $direct $others] {
        $load disconnect
    }
    foreach buffer $buffers {
        set buffer_net [output_net $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        incr removed
    }
}

# trees
set leaf_span [expr {20 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set rows [$block getRows]
set counts [dict create]
set trees {}
set tree_of [dict create]
foreach entry $reset_nets {
    lassign $entry net direct others
    foreach load $direct {
        $load connect $net
    }
    if {![llength $others]} {
        continue
    }
    set tree_nets {}
    set per_level {}
    set nodes {}
    foreach load $others {
        lappend nodes [list {*}[cell_center [$load getInst]] $load]
    }
    set level 0
    while {[llength $nodes] > 1 || $level == 0} {
        incr level
        set span [expr {$level == 1 ? $leaf_span : 1e12}]
        set clusters [reset_clusters $nodes $span]
        lappend per_level [llength $clusters]
        set nodes {}
        foreach cluster $clusters {
            set sum_x 0
            set sum_y 0
            foreach node $cluster {
                incr sum_x [lindex $node 0]
                incr sum_y [lindex $node 1]
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
            set master [sized_master $buffer_master [load_capacitance $x $y $cluster]]

            # The buffer goes to the row point nearest the centroid, clear of
            # the macros and their halos, and detailed placement legalizes it.
            set width [$master getWidth]
            set height [$master getHeight]
            set best ""
            foreach row $rows {
                set box [$row getBBox]
                set row_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
                set distance [expr {abs($row_x + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set place [list $row_x [$box yMin] [$row getOrient]]
                }
            }

            set number [expr {[dict exists $counts $level] ? [dict get $counts $level] : 0}]
            dict set counts $level [expr {$number + 1}]
            set name reset_tree_${level}_$number
            set net_name reset_net_${level}_$number
            if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                utl::error FLW 949 "$name or $net_name is already in the design"
            }
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setOrient [lindex $place 2]
            $buffer setLocation [lindex $place 0] [lindex $place 1]
            $buffer setPlacementStatus PLACED
            set buffer_net [odb::dbNet_create $block $net_name]
            [$buffer findITerm Y] connect $buffer_net
            foreach node $cluster {
                [lindex $node 2] connect $buffer_net
            }
            lappend tree_nets $buffer_net
            dict set tree_of $buffer_net $net
            lappend nodes [list {*}[cell_center $buffer] [$buffer findITerm A]]
        }
    }
    [lindex $nodes 0 2] connect $net
    lappend trees [list $net [llength $others] [llength $direct] $per_level $tree_nets]
}

# late loads
# The tree gives every load the same delay, but a few loads lead to output
# ports whose budgets leave less of the cycle than the tree takes. Each load
# on a path from the synchronizer with less than 100 ps of slack moves to the
# net of its tree's source gate, or else to the root buffer's net, while they
# have room. The margin is kept for the clock tree and routing still to come.
estimate_parasitics -placement
set promoted 0
set late [find_timing_paths -from [get_cells [$register getName]] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -slack_max 100]
foreach path_end $late {
    foreach pin [lreverse [[$path_end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set leaf_net [$iterm getNet]
        if {![dict exists $tree_of $leaf_net] || [string match reset_tree_* [[$iterm getInst] getName]]} {
            continue
        }
        set source_net [dict get $tree_of $leaf_net]
        set root_net [lindex [lsearch -inline -index 0 $trees $source_net] 4 end]
        foreach target [list $source_net $root_net] {
            if {[llength [$target getITerms]] - 1 < $::reset_tree_fanout && [llength [$leaf_net getITerms]] > 2} {
                $iterm disconnect
                $iterm connect $target
                incr promoted
                break
            }
        }
        break
    }
}

# source gates
foreach tree $trees {
    set net [lindex $tree 0]
    set source [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[cell_center [$iterm getInst]] $iterm]
        }
    }
    set master [sized_master [$source getMaster] [load_capacitance {*}[cell_center $source] $loads]]
    regexp {x(\d+)f?_} [[$source getMaster] getName] -> old_strength
    regexp {x(\d+)f?_} [$master getName] -> new_strength
    if {$new_strength > $old_strength} {
        $source swapMaster $master
    }
}

# The resizer leaves these nets alone, so its fanout repair cannot turn a
# tree back into a chain. It can still size the tree's buffers. Note that
# repair_timing stops with ODB-0372 when its pin swap reaches a load on one
# of these nets.
foreach tree $trees {
    lassign $tree net load_count direct_count per_level tree_nets
    set source [[$net getFirstOutput] getInst]
    set max_fanout 0
    set max_span 0
    foreach tree_net [linsert $tree_nets 0 $net] {
        $tree_net setDoNotTouch 1
        set fanout 0
        set xs {}
        set ys {}
        foreach iterm [$tree_net getITerms] {
            lassign [cell_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set max_fanout [expr {max($max_fanout, $fanout)}]
        set max_span [expr {max($max_span, $span)}]
    }
    utl::info FLW 950 [format "reset net %s from %s (%s): %d buffered loads, %d unbuffered, %d levels, buffers per level from the leaves {%s}, max fanout %d, max net span %.1f um" \
        [$net getName] [$source getName] [[$source getMaster] getName] $load_count $direct_count \
        [llength $per_level] [join $per_level " "] $max_fanout [expr {double($max_span) / $dbu}]]
}
utl::info FLW 951 "reset trees: [llength $trees] nets, $removed buffers removed, [tcl::mathop::+ {*}[dict values $counts]] inserted, $promoted loads moved up for timing"
