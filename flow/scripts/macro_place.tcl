# table macros in one band across the middle of the core, in groups by
# history kind from west to east: global, path, base with chooser, call

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

# find the macros
set macro_master fakeregfile_128x64
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set tagged_count [expr {[llength $macros] - 2}]
if {$tagged_count < 4 || $tagged_count > 8} {
  utl::error FLW 101 "found [llength $macros] $macro_master macros, expected 6 to 10"
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# table kinds by count, as in itp_pkg
set globals [expr {$tagged_count >= 7 ? 3 : 2}]
set paths [expr {$tagged_count == 8 ? 3 : ($tagged_count == 4 ? 1 : 2)}]
set base {}
set chooser {}
set tables [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[string match -nocase *chooser* $name]} {
    lappend chooser $inst
  } elseif {[string match -nocase *base* $name]} {
    lappend base $inst
  } elseif {[regexp {\[([0-9]+)\\?\]} $name -> number] && ![dict exists $tables $number]} {
    dict set tables $number $inst
  } else {
    utl::error FLW 102 "cannot tell the table of macro $name"
  }
}
if {[llength $base] != 1 || [llength $chooser] != 1 || [dict size $tables] != $tagged_count} {
  utl::error FLW 103 "expected one base, one chooser and $tagged_count tagged macros"
}
set global_tables {}
set path_tables {}
set call_tables {}
foreach number [lsort -integer [dict keys $tables]] {
  set inst [dict get $tables $number]
  if {$number < $globals} {
    lappend global_tables $inst
  } elseif {$number < $globals + $paths} {
    lappend path_tables $inst
  } else {
    lappend call_tables $inst
  }
}

# Each group is a pair whose pin edges face across the channel, the left
# macro mirrored. Tables beyond two sit on the outer side, each with its own
# pin-side strip, and a lone table is laid out the same way.
set channel $::env(MACRO_CHANNEL_WIDTH)
set strip $::env(MACRO_STRIP_WIDTH)
set min_gap $::env(MACRO_MIN_GAP)
set groups [list \
  [list west $global_tables] \
  [list west $path_tables] \
  [list none [concat $base $chooser]] \
  [list east $call_tables]]

set layout {}
foreach group $groups {
  lassign $group outer members
  set pair [lrange $members 0 1]
  set extra [lrange $members 2 end]
  if {[llength $members] == 1} {
    set pair {}
    set extra $members
  }
  set row {}
  if {$outer eq "west"} {
    foreach inst [lreverse $extra] {
      lappend row [list $inst MY] $strip
    }
  }
  if {[llength $pair] == 2} {
    lappend row [list [lindex $pair 0] MY] $channel [list [lindex $pair 1] R0]
  }
  if {$outer eq "east"} {
    foreach inst $extra {
      lappend row $strip [list $inst R0]
    }
  }
  lappend layout $row
}

# spacing between groups and to the core edges
set fixed 0.0
foreach row $layout {
  foreach item $row {
    if {[llength $item] == 2} {
      set fixed [expr {$fixed + $macro_width}]
    } else {
      set fixed [expr {$fixed + $item}]
    }
  }
}
# The outer groups sit flush with the core's west and east edges, so no
# sliver of row is left outside them, and the gaps between groups share the
# rest of the width.
set core_width [expr {$core_ux - $core_lx}]
set gap [expr {($core_width - $fixed) / ([llength $layout] - 1)}]
puts [format "macro row: %d macros, %.2f um fixed, %.2f um core, gap %.2f um" \
  [llength $macros] $fixed $core_width $gap]
if {$gap < $min_gap} {
  utl::error FLW 104 [format "macro row needs %.2f um with %.1f um gaps, core is %.2f um" \
    [expr {$fixed + ([llength $layout] - 1) * $min_gap}] $min_gap $core_width]
}

# Rows and M4 tracks (0.048 um) repeat every 2.16 um, so the band is
# snapped to that pitch to keep the macro pins on track. MACRO_BAND_SHIFT
# moves it north by whole pitches.
set y_pitch 2.16
set y [expr {$core_ly + ($core_uy - $core_ly - $macro_height) / 2.0}]
set y [expr {(round($y / $y_pitch) + $::env(MACRO_BAND_SHIFT)) * $y_pitch}]
set x $core_lx
foreach row $layout {
  foreach item $row {
    if {[llength $item] == 1} {
      set x [expr {$x + $item}]
      continue
    }
    lassign $item inst orient
    set x_snapped [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    puts [format "  %-50s %-3s x %7.3f y %7.3f" [$inst getName] $orient $x_snapped $y]
    set x [expr {$x + $macro_width}]
  }
  set x [expr {$x + $gap}]
}

# keep-outs
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
foreach inst $macros {
  set box [$inst getBBox]
  set region [list \
    [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
    [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  create_blockage -region $region -inst [$inst getName]
}
