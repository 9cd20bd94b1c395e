# copies the placed design with one fault of each kind that must stop the flow:
# a macro off the placement grid, a cell without VDD, an output port with no
# output delay, and an SDC line that names a port that does not exist

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(0.01 * $dbu)}] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName] by 0.01 um"
    break
  }
}

foreach inst [$block getInsts] {
  set vdd [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $vdd ne "NULL" && [$vdd getNet] ne "NULL"} {
    $vdd disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 1} {
    set port [odb::dbBTerm_create $net probe_out]
    $port setIoType OUTPUT
    puts "added port probe_out on [$net getName]"
    break
  }
}

file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/3_place_faults.odb
set sdc [open $::env(FAULT_DIR)/func_faults.sdc w]
puts $sdc [read [open $::env(SDC_FILE)]]
puts $sdc "set_load 1.0 \[get_ports no_such_port\]"
close $sdc
