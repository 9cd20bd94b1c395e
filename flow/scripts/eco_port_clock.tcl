# Port registers late on the routed clock tree
#
# Sign-off holds every register on a port path within a share of the period
# of the mean clock arrival. The clock-tree stage moves late leaves up the
# tree on estimated wires, and routing can still add up to 17 ps (run g02).
# Here each port register later than ECO_PORT_LIMIT_PS at SS on the
# extracted parasitics has the buffer of its leaf swapped to the SLVT cell
# of the same size, and then the buffer above it, up to three levels. The
# SLVT cells have the footprint and pins of the LVT ones, so the wires stay.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_report.tcl]
source /opt/signoff/sdc.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(ECO_SPEF)

set limit $::env(ECO_PORT_LIMIT_PS)
set ports [port_register_pins]

# port registers of clk, latest first, in ps after the mean
proc late_registers {ports} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set late {}
  dict for {pin corners} $pins {
    if {[dict exists $ports [get_full_name $pin]]} {
      lappend late [list [expr {1e12 * ([dict get $corners slow] - $mean)}] $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $late]
}

set late [late_registers $ports]
utl::info FLW 530 [format "worst port register %.1f ps after the mean at SS (%s), limit %.1f ps" \
  [lindex $late 0 0] [get_full_name [lindex $late 0 1]] $limit]
set swapped {}
for {set level 1} {$level <= 3 && [lindex $late 0 0] > $limit} {incr level} {
  foreach item $late {
    lassign $item lateness pin
    if {$lateness <= $limit} {
      break
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    for {set up 1} {$up < $level && $driver ne "NULL"} {incr up} {
      set driver [[[$driver getInst] findITerm A] getNet]
      set driver [$driver getFirstOutput]
    }
    if {$driver eq "NULL"} {
      utl::error FLW 531 "[get_full_name $pin] has no clock buffer $level levels up"
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {[string match BUF*_ASAP7_75t_SL $master]} {
      continue
    }
    if {![string match BUF*_ASAP7_75t_L $master]} {
      utl::error FLW 532 "[$buffer getName] above [get_full_name $pin] is a $master, not an LVT clock buffer"
    }
    replace_cell [get_cells [$buffer getName]] [get_lib_cells */[string map {_75t_L _75t_SL} $master]]
    lappend swapped [$buffer getName]
  }
  set late [late_registers $ports]
  utl::info FLW 533 [format "level %d: %d clock buffers in SLVT, worst port register %.1f ps after the mean (%s)" \
    $level [llength $swapped] [lindex $late 0 0] [get_full_name [lindex $late 0 1]]]
}
if {[lindex $late 0 0] > $limit} {
  utl::error FLW 534 [format "port register %s still %.1f ps after the mean" [get_full_name [lindex $late 0 1]] [lindex $late 0 0]]
}

write_db $::env(ECO_PORT_ODB)
if {[llength $swapped]} {
  close [open [file join [file dirname $::env(ECO_PORT_ODB)] port_clock_changed] w]
}
utl::info FLW 535 "[llength $swapped] clock buffers swapped to SLVT: [join $swapped { }]"
