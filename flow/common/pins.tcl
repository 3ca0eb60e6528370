# Pin placement by edge and order

# Port names of a pattern, bus bits in ascending order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over a stretch of one die edge, in the order given
# and one on each chosen track. The stretch runs from a fraction to another of
# the edge, counted from the south or the west end.
proc place_edge_pins {ports edge layer_name from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]

  if {$edge eq "west" || $edge eq "east"} {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  }
  set start [expr {$low + $from * ($high - $low)}]
  set end [expr {$low + $to * ($high - $low)}]

  set usable {}
  foreach track $tracks {
    if {$track >= $start && $track <= $end} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "$count pins do not fit on the [llength $usable] $layer_name tracks of the $edge edge stretch"
  }

  # Pin shape: the layer's width across, and long enough for its minimum area
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [format %.3f [expr {max(4 * $width, 2.0 * [$layer getArea] / $width)}]]
  set inset [expr {$length / 2}]
  set west_x [expr {double([$die xMin]) / $dbu + $inset}]
  set east_x [expr {double([$die xMax]) / $dbu - $inset}]
  set south_y [expr {double([$die yMin]) / $dbu + $inset}]
  set north_y [expr {double([$die yMax]) / $dbu - $inset}]

  set i 0
  foreach port $ports {
    set track [lindex $usable [expr {int(($i + 0.5) * [llength $usable] / $count)}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  { set location [list $west_x $along]; set size [list $length $width] }
      east  { set location [list $east_x $along]; set size [list $length $width] }
      south { set location [list $along $south_y]; set size [list $width $length] }
      north { set location [list $along $north_y]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr i
  }
}
