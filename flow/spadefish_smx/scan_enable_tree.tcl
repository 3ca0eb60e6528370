# Buffer tree of the scan enable
# After global placement the scan enable's port buffer drives every scan flop, clock gate and
# tile scan_en pin on one net. The resizer split that net by fanout alone, and in run signoff-2 a
# BUFx6f still drove 104 flops of u_row_stats over 100 um of wire (390 ps of slew at SS after
# routing). We build the tree here instead: sinks are split by location until a group has at
# most SCAN_ENABLE_LEAF_FANOUT pins, each group gets a buffer at its centre, and the buffers are
# grouped the same way, SCAN_ENABLE_FANOUT at a time, up to the port buffer. Its timing belongs
# to the shift mode at 10 ns, so the tree is sized for slew, not delay.

set block [ord::get_db_block]
set leaf_fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set node_fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set node_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
if {$leaf_master eq "NULL" || $node_master eq "NULL"} {
  error "scan enable tree: buffer masters not found"
}

# Root net: the port's own net, or the net behind its port buffer
set root [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# Sinks as {iterm x y}
# Global placement has already buffered the net by fanout, so those buffers are taken out and
# their sinks gathered onto the root first.
proc sink_point {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $iterm $x $y]
}

set sinks {}
set old_buffers {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks [sink_point $iterm]
    }
  }
}
foreach point $sinks {
  [lindex $point 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan enable net [$root getName]: [llength $sinks] sinks, [llength $old_buffers] buffers of global placement removed"
if {[llength $sinks] < 2 * $leaf_fanout} {
  error "scan enable tree: only [llength $sinks] sinks on [$root getName]"
}

# Split a point list along its longer side until each part has at most limit points
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}

# One level: a buffer at the centre of each group drives the group's pins
set ::scan_enable_count 0
proc buffer_groups {groups master} {
  set block [ord::get_db_block]
  set drivers {}
  foreach group $groups {
    set count [llength $group]
    set x [expr {round(([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / $count)}]
    set y [expr {round(([::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]) / $count)}]
    incr ::scan_enable_count
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$::scan_enable_count"]
    set net [odb::dbNet_create $block "scan_enable_$::scan_enable_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  return $drivers
}

set level 0
set points [buffer_groups [split_points $sinks $leaf_fanout] $leaf_master]
puts "Scan enable level $level: [llength $points] buffers of at most $leaf_fanout pins"
while {[llength $points] > $node_fanout} {
  incr level
  set points [buffer_groups [split_points $points $node_fanout] $node_master]
  puts "Scan enable level $level: [llength $points] buffers of at most $node_fanout pins"
}
foreach point $points {
  [lindex $point 0] connect $root
}
puts "Scan enable tree: $::scan_enable_count buffers, [llength $points] on [$root getName]"

global_connect
