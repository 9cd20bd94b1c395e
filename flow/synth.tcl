yosys -import

set top jubbah_itp
set design [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $::env(SYNTH_DESIGN)]
set kit_libs $::env(SYNTH_LIB_FILES)
set macro_libs $::env(SYNTH_MACRO_LIB_FILES)

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $kit_libs {
    lappend liberty -liberty $lib
}

# cells and macros as black boxes
read_liberty -lib {*}$kit_libs {*}$macro_libs

# elaborate
read_slang -j 4 --top $top {*}$design
hierarchy -check -top $top

# generic synthesis, flat, mapping left to abc
synth -flatten -top $top -noabc

# A sync reset that overrides an enable is folded into D, and the reset joins
# the enable, so that the inferred gate also opens for a reset or a squash. The
# enables are split to single nets because clockgate skips a bit of a bus.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFFCE_PP?P_} 01 -cell {$_SDFF_PP?_} 01 -cell {$_DFF_PN?_} 01
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN?_} 01
opt_merge
splitnets
opt_clean

# clock gates with the test enable tied low, rewired to scan_en by the scan swap
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01

# register names from their bits
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty [lsearch -inline $kit_libs *SEQ_LVT*] {*}$dont_use
opt
setundef -zero

# combinational mapping for delay, with no adder map
set constraints [file join $::env(SYNTH_DIR) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $handle
abc {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS) \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HI) -locell {*}$::env(SYNTH_TIE_LO)
check -assert -mapped

# reports
tee -q -o [file join $::env(SYNTH_DIR) stat.txt] stat {*}$liberty

proc count {args} {
    return [llength [tee -q -s result.string select -list {*}$args]]
}
set total [count $top/c:*]
set macros [count $top/t:fakeregfile_*]
set flops [count $top/t:DFF*]
set async_flops [count $top/t:DFFASRHQN*]
set gates [count $top/t:ICG*]
set latches [count $top/t:DLL* $top/t:DHL*]
set ties [count $top/t:TIE*]
set buffers [count $top/t:BUF*]
set cells [expr {$total - $macros}]
set report [open $::env(SYNTH_REPORT) w]
puts $report "cells $cells"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "flops_async $async_flops"
puts $report "clock_gates $gates"
puts $report "latches $latches"
puts $report "ties $ties"
puts $report "buffers $buffers"
foreach {flavour suffix} {lvt _L rvt _R slvt _SL} {
    set number [count $top/t:*_ASAP7_75t$suffix]
    puts $report [format "%s %d %.1f%%" $flavour $number [expr {100.0 * $number / $cells}]]
}
set stat [read [open [file join $::env(SYNTH_DIR) stat.txt]]]
regexp {Chip area for module[^:]*: ([0-9.]+)} $stat -> area
puts $report "area_um2 $area"
close $report

write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
