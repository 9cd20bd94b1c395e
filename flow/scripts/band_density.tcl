# row area and cell density north of the macro band, south of it, and in the
# channels, strips and gaps between its macros

set design $::env(DENSITY_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macros in $design"
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set band_low [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set band_high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]

# A region inside the band is named by the macros on its two sides: a
# channel lies between a mirrored macro and an unmirrored one, a strip
# between two mirrored ones, and a gap anywhere else.
proc band_region {x} {
  upvar macros macros
  set west ""
  set east ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $x} {
      set west $inst
    } elseif {[$box xMin] >= $x && $east eq ""} {
      set east $inst
    }
  }
  set west_orient [expr {$west eq "" ? "" : [$west getOrient]}]
  set east_orient [expr {$east eq "" ? "" : [$east getOrient]}]
  if {$west_orient eq "MY" && $east_orient eq "R0"} {
    return channels
  } elseif {$west_orient eq "MY" && $east_orient eq "MY"} {
    return strips
  }
  return gaps
}

proc region_of {x y} {
  upvar macros macros band_low band_low band_high band_high
  if {$y < $band_low} {
    return south
  } elseif {$y >= $band_high} {
    return north
  }
  return [band_region $x]
}

set regions {north channels strips gaps south}
foreach region $regions {
  set row_area($region) 0.0
  set cell_area($region) 0.0
  set cell_count($region) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row_area($region) [expr {$row_area($region) + [$box dx] / $dbu * [$box dy] / $dbu}]
}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {([$box xMax] - [$box xMin]) / $dbu * ([$box yMax] - [$box yMin]) / $dbu}]
  set cell_area($region) [expr {$cell_area($region) + $area}]
  incr cell_count($region)
}

puts [format "macro band y %.2f to %.2f um" [expr {$band_low / $dbu}] [expr {$band_high / $dbu}]]
puts [format "%-10s %10s %12s %12s %9s" region cells "cell um2" "row um2" density]
set total_rows 0.0
set total_cells 0.0
set total_count 0
foreach region $regions {
  set density [expr {$row_area($region) > 0 ? 100.0 * $cell_area($region) / $row_area($region) : 0.0}]
  puts [format "%-10s %10d %12.1f %12.1f %8.1f%%" $region $cell_count($region) $cell_area($region) \
    $row_area($region) $density]
  set total_rows [expr {$total_rows + $row_area($region)}]
  set total_cells [expr {$total_cells + $cell_area($region)}]
  incr total_count $cell_count($region)
}
if {$total_rows <= 0 || $total_count == 0} {
  error "no rows or no placed cells in $design"
}
puts [format "%-10s %10d %12.1f %12.1f %8.1f%%" total $total_count $total_cells $total_rows \
  [expr {100.0 * $total_cells / $total_rows}]]
