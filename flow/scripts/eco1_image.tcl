# picture of an ECO database with the ECO's cells highlighted: those that
# functional ECO 1 added, or the cells that the glob patterns of IMAGE_CELLS match. It shows the
# whole die, the area that IMAGE_AREA gives (x1 y1 x2 y2 in um), or with
# IMAGE_AREA "cells" the highlighted cells with IMAGE_MARGIN um around them.
read_db $::env(IMAGE_ODB)
if {![ord::openroad_gui_compiled]} {
  utl::error FLW 811 "this OpenROAD has no viewer, so no picture can be drawn"
}
set ::image_file $::env(IMAGE_FILE)
set ::image_area [expr {[info exists ::env(IMAGE_AREA)] ? $::env(IMAGE_AREA) : ""}]
set ::added {}
if {[info exists ::env(IMAGE_CELLS)]} {
  # each entry is a glob pattern that must match at least one instance
  foreach pattern $::env(IMAGE_CELLS) {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend ::added [$inst getName]
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 816 "no instance matches $pattern in $::env(IMAGE_ODB)"
    }
  }
} else {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco1_* [$inst getName]] || [regexp {^u_apb\.(apb_ctrl\\\[4|apb_word\\\[6|core_ctrl\\\[4|apb_read_data\\\[4)} [$inst getName]]} {
      lappend ::added [$inst getName]
    }
  }
}
if {[llength $::added] == 0} {
  utl::error FLW 812 "no cell of the ECO in $::env(IMAGE_ODB)"
}
utl::info FLW 813 "[llength $::added] cells highlighted"
if {$::image_area eq "cells"} {
  set margin $::env(IMAGE_MARGIN)
  set xs {}
  set ys {}
  foreach name $::added {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
  set ::image_area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  utl::info FLW 817 "picture of the area $::image_area um"
}
gui::show {
  gui::set_display_controls "Misc/Scale bar" visible true
  # cell outlines only, so that the highlighted cells stand out
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  foreach name $::added {
    select -type Inst -name [string map {\\ {}} $name] -highlight 0
  }
  if {$::image_area eq ""} {
    gui::fit
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 900}] $::image_file
  } else {
    lassign $::image_area x1 y1 x2 y2
    save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {($y2 - $y1) / 900.0}] $::image_file
  }
} false
if {![file exists $::image_file]} {
  utl::error FLW 814 "no picture was written to $::image_file"
}
utl::info FLW 815 "wrote $::image_file"
