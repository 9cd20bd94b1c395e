# core and die outline that the synthesized netlist would need, against the
# fixed outline of the configuration

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  upvar dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Scan swap replaces each flop with the SDFH or SDFL twin of the same drive
# after this point, so the difference is added ahead of time.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regsub {^DFF([HL])QN?(x[0-9]+_)} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      incr flops
      set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    }
  }
}

# Rows are 0.27 um, so the height is a whole number of row pairs, and the
# margins (8 rows, twice that across) keep both outlines at the same aspect.
# The height is rounded up because the taps, about 0.7 points of the core,
# come on top of this estimate.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set row_pair 0.54
set margin_y 2.16
set margin_x [expr {$aspect * $margin_y}]
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($needed / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {$aspect * $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "%-28s %10d %12.1f um2" "standard cells" $cells $cell_area]
puts [format "%-28s %10d %12.1f um2" "scan twins of flops" $flops $scan_area]
puts [format "%-28s %10d %12.1f um2" "macros" $macros $macro_area]
puts [format "%-28s %10s %12.1f um2" "core at $::env(FLOORPLAN_UTILIZATION)%" "" $needed]
puts [format "%-28s %10s %7.2f x %.2f um" "core, aspect $aspect" "" $core_width $core_height]
puts [format "%-28s %10s %7.2f x %.2f um" "die" "" $die_width $die_height]
puts [format "%-28s %10s %12.2f %%" "utilization" "" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# The outline is fixed in the configuration since the RTL freeze. The netlist
# must still fit it: a utilization more than three points over the target
# stops the floorplan.
lassign $::env(CORE_AREA) x0 y0 x1 y1
lassign $::env(DIE_AREA) dx0 dy0 dx1 dy1
set fixed [expr {($x1 - $x0) * ($y1 - $y0)}]
set fixed_utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $fixed}]
puts [format "%-28s %10s %7.2f x %.2f um" "fixed core" "" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts [format "%-28s %10s %7.2f x %.2f um" "fixed die" "" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
puts [format "%-28s %10s %12.2f %%" "utilization of fixed core" "" $fixed_utilization]
if {$fixed_utilization > $::env(FLOORPLAN_UTILIZATION) + 3.0} {
  utl::error FLW 201 [format "the netlist fills %.2f%% of the fixed core, over %d%% + 3" \
    $fixed_utilization $::env(FLOORPLAN_UTILIZATION)]
}
