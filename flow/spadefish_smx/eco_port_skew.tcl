# Routed ECO, port skew: clock buffers of late port registers take a faster flavour
# Sourced by eco.tcl after the wires are extracted, before its slew, setup and hold rounds, which
# then see the new clock arrivals.
#
# The port skew limit holds every register on a port path within 55.5 ps of the mean arrival of
# all the clock's registers, each midway between its early and late arrival, at each corner. The
# tree's round aims at PORT_SKEW_AIM on the placement estimate, but the routed mean falls further
# than the arrival of registers behind long leaf wires: in run closure-8 the tree read 41.2 ps at
# SS and the routed top 59.4 ps, at u_row_stats.capture_sums[175]_reg, whose leaf buffer
# clkbuf_leaf_13_u_row_stats.clock_capture took 56.1 ps with its input wire against 24.7 ps for a
# sibling leaf. Here, at the slow corner on the extracted wires, each port register of clk more
# than ECO_PORT_SKEW_AIM ps after the mean has the nearest buffer on its clock path that has a
# faster flavour swapped to it, one buffer a register a round. A flavour swap keeps the footprint
# and the wires. A round that leaves the port skew worse (a shared buffer also clocks early port
# registers) is undone, and the rounds stop.

set port_aim $::env(ECO_PORT_SKEW_AIM)
set port_clock clk
set port_corner slow

# Port registers: those that capture from an input or launch to an output, on enabled arcs, as the
# clock report and sign-off count them, the scan chains' first and last flops included; scan_en
# and scan_mode are left out, since the flow's constraints leave scan_en free and it reaches every
# flop, where the functional mode holds both at 0.
set port_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk reg_clk scan_en scan_mode}} continue
  set port
}]
set port_outputs [all_outputs]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] \
               [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# {skew mean late_pins}: port skew, mean and the port registers' clock pins over the aim, in ps
proc eco_port_skew {} {
  global port_clock port_corner port_aim port_registers
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $port_clock]} {
    error "ECO port skew: no register of $port_clock is clocked"
  }
  set pins [dict get $all $port_clock]
  set times {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $port_corner]} {
      error "ECO port skew: no $port_corner arrival at [get_full_name $pin]"
    }
    lappend times [expr {1e12 * [dict get $corners $port_corner]}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew 0.0
  set late {}
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set time [expr {1e12 * [dict get $corners $port_corner]}]
    set skew [expr {max($skew, abs($time - $mean))}]
    if {$time - $mean > $port_aim} {
      lappend late $pin
    }
  }
  if {$count == 0} {
    error "ECO port skew: no port register of $port_clock found"
  }
  return [list $skew $mean $late]
}

# The buffers on a clock pin's path, nearest first, up to a clock gate or the port
proc eco_clock_path_buffers {pin} {
  set buffers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend buffers $cell
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $buffers
}

lassign [eco_port_skew] skew mean late
puts [format "ECO port skew before: %.1f ps at %s, mean %.1f ps, %d port registers over %.1f ps" \
  $skew $port_corner $mean [llength $late] $port_aim]
set port_swaps 0
for {set round 1} {$round <= 6 && [llength $late]} {incr round} {
  set chosen [dict create]
  foreach pin $late {
    foreach cell [eco_clock_path_buffers $pin] {
      if {[twin $cell -1] ne ""} {
        dict set chosen [get_full_name $cell] [get_property $cell ref_name]
        break
      }
    }
  }
  if {![dict size $chosen]} {
    puts "ECO port skew round $round: [llength $late] late port registers, no buffer left to swap"
    break
  }
  dict for {name ref} $chosen {
    replace_cell [get_cells $name] [twin [get_cells $name] -1]
  }
  lassign [eco_port_skew] new_skew new_mean new_late
  if {$new_skew > $skew} {
    dict for {name ref} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$ref] 0]
    }
    puts [format "ECO port skew round %d: %d buffers faster left %.1f ps, worse than %.1f ps, undone" \
      $round [dict size $chosen] $new_skew $skew]
    break
  }
  incr port_swaps [dict size $chosen]
  puts [format "ECO port skew round %d: %d buffers faster (%s); %.1f ps, mean %.1f ps, %d over" \
    $round [dict size $chosen] [join [dict keys $chosen] " "] $new_skew $new_mean [llength $new_late]]
  set skew $new_skew
  set late $new_late
}
puts [format "ECO port skew after: %.1f ps at %s, %d clock buffers swapped faster" $skew \
  $port_corner $port_swaps]
