# Sessions of scripts/check_views.py, one step each (VIEWS_STEP). Records are
# lines of words after "@", with times in ps and coordinates in DBU.
set step $::env(VIEWS_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1010
suppress_message ORD 2011
suppress_message ODB 227
suppress_message ODB 394

proc record {args} {
  puts "@ [join $args { }]"
}

# pins on the port's net other than the port
proc loads {port} {
  set count -1
  set pins [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}

proc pin_on_macro {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# A path that starts or ends on a register file rests on its typical-only model.
proc path_estimate {end} {
  expr {[pin_on_macro [get_property $end startpoint]] || [pin_on_macro [get_property $end endpoint]]}
}

# layout
if {$step eq "layout"} {
  read_db $::env(VIEWS_DATABASE)
  set block [ord::get_db_block]
  record dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  record die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  set core [$block getCoreArea]
  record core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        record bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
          set layer [$wire getTechLayer]
          record strap [$net getName] [$layer getName] [$layer getRoutingLevel] \
            [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
  }
  record done
  exit
}

# libraries of the corner
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
# the register file has a typical view only, used at both corners
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The cell LEFs make the register file a block master, which the SDC helper
# leaves out of the mean clock arrival as the flow's sessions do.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(VIEWS_NETLIST)
link_design jubbah_itp

# netlist ports
if {$step eq "netlist"} {
  foreach port [get_ports *] {
    record port [get_full_name $port] [get_property $port direction] [loads $port] \
      [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  }
  record done
  exit
}

# timing
# OpenSTA keeps a driving cell through a later set_drive 0. For ideal input
# drivers, which the timing model is meant to have, set_driving_cell is left
# out while the SDC is read.
if {$::env(VIEWS_DRIVERS) eq "ideal"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$::env(VIEWS_DRIVERS) eq "ideal"} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
read_spef $::env(VIEWS_SPEF)

foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}
foreach {side label} {max setup min hold} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$end eq ""} {
    error "no $label path"
  }
  record worst $label [get_property $end slack] [path_estimate $end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The models carry the block's own timing with func.sdc's derates and ideal
# input drivers. For an input that is, per clock edge, the worst over its
# endpoints of the data delay from the port less the capture clock latency
# plus the library setup or hold. For an output it is the arrival from the
# clock edge at the SDC's load, both the latest (late models) and the earliest
# (early models). Port delays and clock uncertainty are left out. Every loaded
# input and every output is traced.
if {$::env(VIEWS_PORTS) eq "yes"} {
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [loads $port] == 0} {
      continue
    }
    foreach side {max min} {
      set label [dict get {max setup min hold} $side]
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
          set clock [sta::time_sta_ui [$end target_clk_delay]]
          set check [sta::time_sta_ui [$end margin]]
          set figure [expr {$label eq "setup" ? $data - $clock + $check : $clock + $check - $data}]
          record input [get_full_name $port] $rf $label $figure [get_name [$end target_clk]] [path_estimate $end]
        }
      }
    }
  }

  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    foreach side {max min} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] {
          record output [get_full_name $port] $rf $side [sta::time_sta_ui [$end data_arrival_time]] \
            [get_name [get_property $end startpoint_clock]] [path_estimate $end] $load
        }
      }
    }
  }
}
record done
