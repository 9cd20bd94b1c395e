# picture of a routed database: every layer with its wires, the macros and
# the supply straps, as the OpenROAD viewer draws them
read_db $::env(IMAGE_ODB)
if {![ord::openroad_gui_compiled]} {
  utl::error FLW 801 "this OpenROAD has no viewer, so no picture can be drawn"
}
set ::image_file $::env(IMAGE_FILE)
gui::show {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900}] $::image_file
} false
if {![file exists $::image_file]} {
  utl::error FLW 802 "no picture was written to $::image_file"
}
utl::info FLW 803 "wrote $::image_file"
