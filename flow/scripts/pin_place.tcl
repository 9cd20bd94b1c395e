# ports by interface, each on the edge that faces its neighbour

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set corner_space 4.0
set centre_space 1.0
set pin_depth 0.192

proc port_order {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc compare_ports {a b} {
  lassign [port_order $a] base_a bit_a
  lassign [port_order $b] base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

# find ports
set port_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend port_names [$bterm getName]
}
set placed {}
proc take_ports {patterns} {
  upvar port_names port_names placed placed
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -command compare_ports $port_names] {
      if {[string match $pattern $name] && $name ni $placed && $name ni $found} {
        lappend found $name
      }
    }
  }
  lappend placed {*}$found
  return $found
}

set north_west [take_ports {fetch_hist_* fetch_req_* fetch_stall}]
set north_centre [take_ports {clk rst_n}]
set north_east [take_ports {pred_*}]
set south [take_ports {res_*}]
set west [take_ports {apb_*}]
set east [take_ports {scan_*}]
set unplaced {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 111 "ports with no edge: $unplaced"
}

# spread evenly along a span, snapped to the layer's tracks
proc spread {names side from to layer} {
  upvar block block dbu dbu
  upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy pin_depth pin_depth
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set routing [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $routing]
  set positions [expr {$side in {north south} ? [$tracks getGridX] : [$tracks getGridY]}]
  set offset [expr {[lindex $positions 0] / double($dbu)}]
  set pitch [expr {([lindex $positions 1] - [lindex $positions 0]) / double($dbu)}]
  set width [expr {[$routing getWidth] / double($dbu)}]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along $die_uy]; set size [list $width $pin_depth] }
      south { set location [list $along $die_ly]; set size [list $width $pin_depth] }
      west { set location [list $die_lx $along]; set size [list $pin_depth $width] }
      east { set location [list $die_ux $along]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    incr index
  }
}

set centre [expr {($die_lx + $die_ux) / 2.0}]
set centre_half [expr {$centre_space * [llength $north_centre] / 2.0}]
spread $north_west north [expr {$die_lx + $corner_space}] [expr {$centre - $centre_half}] $vertical_layer
spread $north_centre north [expr {$centre - $centre_half}] [expr {$centre + $centre_half}] $vertical_layer
spread $north_east north [expr {$centre + $centre_half}] [expr {$die_ux - $corner_space}] $vertical_layer
spread $south south [expr {$die_lx + $corner_space}] [expr {$die_ux - $corner_space}] $vertical_layer
spread $west west [expr {$die_ly + $corner_space}] [expr {$die_uy - $corner_space}] $horizontal_layer
spread $east east [expr {$die_ly + $corner_space}] [expr {$die_uy - $corner_space}] $horizontal_layer
puts "pins: north [expr {[llength $north_west] + [llength $north_centre] + [llength $north_east]}],\
  south [llength $south], west [llength $west], east [llength $east]"
