# clock wire estimate on the layer the trunks use
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock nets here
# and hung on leaves of the register tree once it is built.
set ::macro_clock_pins {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::macro_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
utl::info FLW 301 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the clock nets"

# scan enable tree
# scan_en is constant in both modes, so the placement's repair left every scan
# flop on one unbuffered net, far over the fanout limit and slow for the
# antenna checker. The case analysis is lifted while repair_design buffers it.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 306 "scan_en drives [llength [[[ord::get_db_block] findNet scan_en] getITerms]] pins"
