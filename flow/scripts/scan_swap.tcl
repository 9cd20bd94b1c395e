set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizer flops (DFFASRHQN) have no scan twin and stay as they are.
set swapped 0
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    set name [$flop getName]
    set clock [[$flop findITerm CLK] getNet]
    set data [[$flop findITerm D] getNet]
    set output [[$flop findITerm QN] getNet]

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master "${name}.scan"]
    if {[$flop isPlaced]} {
        $scan setOrient [$flop getOrient]
        $scan setLocation {*}[$flop getLocation]
        $scan setPlacementStatus [$flop getPlacementStatus]
    }
    odb::dbInst_destroy $flop
    $scan rename $name

    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    # SI loops back to the flop's own output until the chains are stitched, so
    # that no tie net with thousands of loads pulls on global placement.
    [$scan findITerm SI] connect $output
    incr swapped
}

# inferred clock gates open in shift
set gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set test [$gate findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 901 "[$gate getName]/SE is driven by neither scan_en nor a tie cell"
    }
    $test disconnect
    $test connect $scan_enable
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    incr gates
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    utl::error FLW 902 "$remaining flops without a scan twin remain"
}
utl::info FLW 903 "scan swap: $swapped flops, $gates clock gates on scan_en"
