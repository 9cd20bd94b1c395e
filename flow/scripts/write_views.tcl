# Hand-off views of the block for one corner. Run once for each corner in a
# session of its own: with several corners loaded, an early model takes the
# clock-to-output of the slowest corner and hides hold misses at the chip level.
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_ODB)

if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1

# The block's constraints with every number resolved, for the chip's own
# timing of the block (no helper script needed to read them). The model is
# timed without func.sdc's driving cells, which OpenSTA can't remove once set
# and which move the reference pins of the port budgets. The view is therefore
# written from the whole func.sdc by a second session of this script.
if {[info exists ::env(VIEWS_SDC_ONLY)]} {
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $out/jubbah_itp.sdc
  exit
}
if {$corner eq "slow"} {
  set ::env(VIEWS_SDC_ONLY) 1
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 [info script] >@ stdout 2>@ stderr
  unset ::env(VIEWS_SDC_ONLY)
}

# The chip adds its own drivers, so the model is written with ideal ones, and
# func.sdc is read without its set_driving_cell lines because OpenSTA keeps a
# driving cell through set_drive 0.
set handle [open $::env(VIEWS_SDC) r]
set lines [split [read $handle] \n]
close $handle
set ideal $::env(OBJECTS_DIR)/views_${corner}_ideal.sdc
set handle [open $ideal w]
puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
read_sdc $ideal
read_spef $::env(VIEWS_SPEF)

# The model can express only setup and hold, so the recovery check behind each
# raw reset would become a setup arc to its clock. Both resets are asynchronous
# and released through a synchronizer inside, so the model carries none.
set_false_path -from [get_ports {rst_n apb_presetn}]

# block figures
# write_timing_model leaves out func.sdc's derates, so the arcs are moved to the
# block's own derated figures below. An input gets its setup and hold against
# the capture clock, an output its arrival at the SDC's load. The corner has an
# early and a late model, which differ in the clock-to-output arcs alone: the
# late model carries the latest arrival, for the chip's setup check, and the
# early model the earliest, for its hold check. The figures are taken first
# because write_timing_model can leave the output nets without their
# parasitics for the rest of the session.
set checks {}
foreach port [all_inputs -no_clocks] {
  foreach side {max min} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
        if {![$end is_check]} {
          error "[get_full_name $port]: path to [get_full_name [get_property $end endpoint]] ends at no setup or hold check"
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
        if {$side eq "max"} {
          set type setup_$edge
          set value [expr {$data - $latency + $margin}]
        } else {
          set type hold_$edge
          set value [expr {$latency + $margin - $data}]
        }
        lappend checks [join [list [get_full_name $port] [get_full_name [get_property [$end target_clk] sources]] \
          $type $rf $value]]
      }
    }
  }
}

# outputs, all launched on the rising edge
foreach {timing side} {late max early min} {
  set figures($timing) $::env(OBJECTS_DIR)/views_${tag}_${timing}_figures.txt
  set handle [open $figures($timing) w]
  puts $handle "units [sta::unit_scale_abbreviation time]s [sta::unit_scale_abbreviation capacitance]F"
  puts $handle [join $checks \n]
  foreach port [all_outputs] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] {
        set clock [get_property $end startpoint_clock]
        puts $handle [join [list [get_full_name $port] [get_full_name [get_property $clock sources]] \
          rising_edge $rf [sta::time_sta_ui [$end data_arrival_time]] $load]]
      }
    }
  }
  close $handle
}

set model $out/jubbah_itp_${tag}_late.lib
write_timing_model -library_name jubbah_itp_${tag}_late -cell_name jubbah_itp $model

# write_timing_model gives the cells' area and the supply pins as signal
# inputs. The chip needs the footprint, and the supplies as pg_pin groups, so
# that the cell has the netlist's ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $model r]
set text [read $handle]
close $handle
set edits [regsub {\n    area : [0-9.]+ *\n} $text \
  [format "\n    area : %.4f ;\n" [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]] text]
regexp {\n  nom_voltage *: *([0-9.]+);} $text -> voltage
set maps ""
set supplies 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append maps "  voltage_map ($name, $level);\n"
  incr edits [regsub "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text \
    "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : [dict get {POWER primary_power GROUND primary_ground} $type];\n    }" text]
}
incr edits [regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text]
if {$edits != $supplies + 2} {
  error "$model: not every edit was made, so the writer's format has changed"
}

# Both models are written from the one text, renamed, so that they start
# from the same tables and differ by their derated offsets alone.
foreach timing {late early} {
  set model $out/jubbah_itp_${tag}_$timing.lib
  if {[regsub "^library \\(jubbah_itp_${tag}_late\\)" $text "library (jubbah_itp_${tag}_$timing)" named] != 1} {
    error "$model: the written library is not named jubbah_itp_${tag}_late"
  }
  set handle [open $model w]
  puts -nonewline $handle $named
  close $handle
  exec python3 [file join [file dirname [info script]] model_offsets.py] $model $figures($timing) >@ stdout 2>@ stderr
}

# geometry views do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/jubbah_itp.lef
  write_verilog $out/jubbah_itp.v
  file copy -force $::env(VIEWS_SPEF) $out/jubbah_itp.spef
  file copy -force $::env(VIEWS_GDS) $out/jubbah_itp.gds
}
