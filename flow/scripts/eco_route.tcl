# Detailed route of the ECO, in a session of its own on the globally routed
# database that flow/scripts/eco.tcl writes.
#
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. In run r05 it stopped
# on the SE pin of an unchanged scan flop, with no new cell within 2 um, on
# the same pin in the ECO's own session and in a fresh one; with that pin's
# net stripped of its wires, the route went past that point. The Makefile
# therefore runs this script again while it stops so: each time it adds the
# pin that the log names to ECO_NO_ACCESS, and this script strips the wires
# of every net on a listed pin before it routes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set output $::env(ECO_RESULTS)
read_db $output/eco_groute.odb
read_sdc $output/eco_groute.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set stripped 0
if {[file exists $::env(ECO_NO_ACCESS)]} {
  set file [open $::env(ECO_NO_ACCESS) r]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 521 "no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 522 "no connected pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
    utl::info FLW 523 "net [[$iterm getNet] getName] of $pin routed again"
  }
}
utl::info FLW 524 "$stripped more nets stripped of their wires"

detailed_route -output_drc $output/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# the router's own count of what it left
set left 0
if {[file exists $output/eco_route_drc.rpt]} {
  set file [open $output/eco_route_drc.rpt r]
  set left [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$left > 0} {
  utl::error FLW 511 "the ECO's detailed route left $left violations ($output/eco_route_drc.rpt)"
}
if {![design_is_routed]} {
  utl::error FLW 505 "nets are left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
file copy -force $output/6_1_fill.sdc $output/6_final.sdc
