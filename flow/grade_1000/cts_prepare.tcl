# The reset trees leave placement marked dont_touch, so that the placement's
# fanout repair keeps them. The resizer's pin swap stops on a load of such a
# net (ODB-0372), so the marks are cleared before the clock-tree stage.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr cleared
  }
}
utl::info FLW 952 "$cleared nets cleared of dont_touch"

source [file normalize [file join [file dirname [info script]] .. scripts cts_prepare.tcl]]

# Sign-off allows 50 ps (5% of the period) between a port register and the
# mean, and routing added up to 17 ps to a port register's lateness at SS in
# run g02 (34.2 ps at the tree, 51.3 ps routed), so in this grade a leaf moves
# up the tree from 25 ps (cts_finish.tcl reads it after the tree is built).
set ::env(PORT_ADVANCE_PS) 25
