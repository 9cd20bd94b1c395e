set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            utl::error FLW 910 "clock net [$net getName] has no driver"
        }
        return [[lindex $ports 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
        return [clock_root [[$cell findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [clock_root [[$cell findITerm A] getNet]]
    }
    utl::error FLW 911 "clock net [$net getName] is driven by [$cell getName] ($master)"
}

# scan flops by place
set flops {}
foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    if {![$flop isPlaced]} {
        utl::error FLW 912 "[$flop getName] is not placed, so the chains cannot be stitched by location"
    }
    lassign [$flop getLocation] x y
    set root [clock_root [[$flop findITerm CLK] getNet]]
    lappend flops [list $flop $x $y $root]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 913 "only $total scan flops"
}

# The flop before a lockup latch or scan_out must not be a synchronizer first
# stage, which may feed nothing but its second stage. Such a flop trades places
# with the nearest earlier flop of the run.
proc last_not_first_stage {run} {
    set end [expr {[llength $run] - 1}]
    set candidate $end
    while {$candidate >= 0 && [string match *sync_first* [[lindex $run $candidate 3] getName]]} {
        incr candidate -1
    }
    if {$candidate < 0} {
        utl::error FLW 915 "a chain run holds only synchronizer first stages"
    }
    set moved [lindex $run $candidate]
    lset run $candidate [lindex $run $end]
    lset run $end $moved
    return $run
}

# Chains are equal slices of the flops sorted west to east. Each slice is walked
# in bands of 2 um, alternating direction, so neighbours in a chain sit together.
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set flops [lsort -integer -index 1 $flops]
set order {}
for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    set walk {}
    foreach entry [lrange $flops $first $last] {
        lassign $entry flop x y root
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend walk [list $root $row $along $flop $x $y]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set core {}
    set other {}
    foreach entry $walk {
        if {[lindex $entry 0] eq "clk"} {
            lappend core $entry
        } else {
            lappend other $entry
        }
    }
    if {[llength $core] < 2} {
        utl::error FLW 914 "chain $c has fewer than two clk flops"
    }
    set core [last_not_first_stage $core]

    # The pclk flops go in one run between two clk flops, next to the clk flop
    # nearest to them. The chain then starts and ends on clk, like its ports,
    # and passes between the trees through two lockup latches.
    if {[llength $other]} {
        lassign [lrange [lindex $other 0] 4 5] x y
        set nearest 0
        set best ""
        for {set i 0} {$i < [llength $core] - 1} {incr i} {
            if {[string match *sync_first* [[lindex $core $i 3] getName]]} {
                continue
            }
            lassign [lrange [lindex $core $i] 4 5] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        set core [linsert $core [expr {$nearest + 1}] {*}[last_not_first_stage $other]]
    }

    lappend order $core
}

# A port left without its tie or port buffer takes the dead cells with it.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set upstream NULL
        if {[string match BUF* $master]} {
            set upstream [[$cell findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            break
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Each chain end gets its own port buffer, placed at the pin.
proc port_buffer {port name near} {
    set block [$port getBlock]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set core [$block getCoreArea]
    lassign [$near getLocation] x y
    if {[$port getFirstPinPlacementStatus] ne "NONE"} {
        set pin [$port getBBox]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch
# The order goes to a file of its own, which the clock-tree stage reads
# whenever it runs again; scan_chains.txt then holds the current order.
set chain_file [file join $::env(RESULTS_DIR) scan_chains_place.txt]
set listing [open $chain_file w]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
    set input_port [$block findBTerm "scan_in\[$c\]"]
    set output_port [$block findBTerm "scan_out\[$c\]"]
    set head [lindex $order $c 0 3]
    set port_net [$input_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
        $input_port connect $port_net
    }
    set buffer [port_buffer $input_port "scan_in_buffer_$c" $head]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffer_$c.y"]
    [$buffer findITerm Y] connect $previous
    set previous_root ""
    set previous_flop ""
    set position 0
    foreach entry [lindex $order $c] {
        lassign $entry root row along flop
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
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        puts $listing "$c $position flop [string map {\\ {}} [$flop getName]] $root"
        incr position
        set previous [[$flop findITerm QN] getNet]
        set previous_root $root
        set previous_flop $flop
    }
    set old_net [$output_port getNet]
    $output_port disconnect
    remove_dead_drivers $old_net
    set buffer [port_buffer $output_port "scan_out_buffer_$c" $previous_flop]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_buffer_$c.y"]
    [$buffer findITerm Y] connect $port_net
    $output_port connect $port_net
    lappend lengths [llength [lindex $order $c]]
}
close $listing
file copy -force $chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.05 * $longest} {
    utl::error FLW 917 "chain lengths $lengths differ by more than 5%"
}
utl::info FLW 916 "scan chains: lengths $lengths, order in $chain_file"
