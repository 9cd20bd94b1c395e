# scan chains by location, then the core reset's buffer trees
set flow_scripts [file normalize [file join [file dirname [info script]] .. scripts]]
source $flow_scripts/scan_stitch.tcl
source $flow_scripts/reset_tree.tcl
