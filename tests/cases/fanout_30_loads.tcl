#!/bin/sh
# usage: tests/cases/fanout_30_loads.tcl SOURCE.odb TARGET.odb; openroad skips the exec line \
exec env CASE_ARGS="$*" openroad -no_splash -exit -threads 1 "$0"

# copies a database with 30 more buffers on the output of one prediction
# register, so that check_targets.tcl must fail on register fanout; run by
# make checks-selftest on the newest flow database

lassign $::env(CASE_ARGS) source target
read_db $source
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set register ""
foreach inst [$block getInsts] {
  if {[string match {u_select.s4_valid*} [string map {\\ {}} [$inst getName]]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "no u_select.s4_valid register in $source"
  exit 1
}

set net ""
foreach iterm [$register getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
  }
}
lassign [$register getLocation] x y
for {set load 0} {$load < 30} {incr load} {
  set inst [odb::dbInst_create $block $buffer "fanout_case_$load"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "[$register getName] drives [llength [$net getITerms]] pins on [$net getName]"
write_db $target
