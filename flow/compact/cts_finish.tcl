# the tree as for 1.0, then the stage balance of the compact rows
source [file join [file dirname [info script]] .. scripts cts_finish.tcl]
source [file join [file dirname [info script]] stage_balance.tcl]
