# Edits for the routed ECO that Vt swaps cannot make, chosen on the extracted wires
# Sourced by eco.tcl once its swaps are done, with their parasitics read at each corner. It tries
# each edit in this session, keeps the ones that mend their pin, and writes them to
# RESULTS_DIR/ECO_OUT_edits.tcl for eco_route.tcl, which applies them to a fresh read of the
# database and routes the nets they touch. Nothing it changes here is written to a database.
#
# Slew: a driver whose pins still break the slew limit after the swaps (run closure-4 and trial
# closure-5: _35656_/D at 328.7 ps at SS, behind a BUFx2 already SLVT) takes the smallest larger
# size of its own kind and flavour that brings every pin of its net under ECO_RESIZE_SLEW_AIM of
# the limit, as long as no other pin then breaks its limit.
# Hold: an endpoint still under ECO_BUFFER_HOLD_MARGIN ps at any corner gets a delay cell before
# its pin, the smallest of ECO_HOLD_CELLS (HB1 to HB4) that lifts it to the margin while its setup slack keeps
# ECO_SETUP_GUARD ps; at most ECO_BUFFER_LIMIT endpoints, the worst first.

set resize_aim $::env(ECO_RESIZE_SLEW_AIM)
set buffer_margin $::env(ECO_BUFFER_HOLD_MARGIN)
set buffer_limit $::env(ECO_BUFFER_LIMIT)
set edit_resizes {}
set edit_buffers {}

# {pin limit slew} of each pin over its slew limit
proc slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -max_count 100000
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
      lappend found [list $name $limit $slew]
    }
  }
  return $found
}

# Larger sizes of a cell's kind in its own flavour, smallest first: BUFx2 to BUFx3, BUFx4, ...
proc larger_sizes {cell} {
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*x)([0-9p]+)f?_ASAP7_75t_(SL|L|R)$} $ref -> stem size flavour]} {
    return {}
  }
  set strength [expr {[string map {p .} $size]}]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${stem}*_ASAP7_75t_${flavour}] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*x)([0-9p]+)f?_ASAP7_75t_} $name -> other_stem other_size] || $other_stem ne $stem} {
      continue
    }
    set other [expr {[string map {p .} $other_size]}]
    if {$other > $strength} {
      lappend found [list $other $name]
    }
  }
  # Each corner's Liberty has the cell, so the names are made unique
  return [lmap entry [lsort -real -index 0 [lsort -unique -index 1 $found]] {lindex $entry 1}]
}

# Worst slew over the pins of a net, as a share of each pin's limit
proc net_slew_share {net limit} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew / $limit > $worst} {
      set worst [expr {$slew / $limit}]
    }
  }
  return $worst
}

set slew_left [slew_violations]
set resize_drivers [dict create]
foreach entry $slew_left {
  lassign $entry name limit slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {![clock_cell $cell]} {
      dict set resize_drivers [get_full_name $cell] $limit
    }
  }
}
dict for {name limit} $resize_drivers {
  set cell [get_cells $name]
  set original [get_property $cell ref_name]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set before [llength [slew_violations]]
  set chosen ""
  foreach size [larger_sizes $cell] {
    if {[catch {replace_cell $cell [lindex [get_lib_cells */$size] 0]}]} {
      continue
    }
    set share [net_slew_share $net $limit]
    set after [llength [slew_violations]]
    puts [format "ECO edit: %s %s to %s, worst slew on its net %.1f%% of the limit, %d pins over the limit (%d before)" \
      $name $original $size [expr {100 * $share}] $after $before]
    if {$share <= $resize_aim / 100.0 && $after < $before} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    # A miss that no edit mends stops the stage here, before routing, rather than at sign-off
    error "ECO edit: $name ($original) has no larger size that meets the aim"
  } else {
    lappend edit_resizes $name $chosen
  }
}

# Hold: endpoints under the margin after the swaps, worst first
set hold_cells $::env(ECO_HOLD_CELLS)
unset_dont_use [get_lib_cells $hold_cells]
set ranked {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $buffer_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  lappend ranked [list [get_property $path slack] [get_full_name $endpoint]]
}
set ranked [lsort -real -index 0 $ranked]
puts "ECO edit: [llength $ranked] endpoints under $buffer_margin ps of hold after the swaps"
set count 0
set skipped 0
foreach entry $ranked {
  if {$count >= $buffer_limit} {
    puts "ECO edit: buffer limit of $buffer_limit reached, [expr {[llength $ranked] - $count - $skipped}] endpoints left"
    break
  }
  lassign $entry slack name
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $hold >= $buffer_margin} {
    continue
  }
  if {$setup ne "" && $setup < $setup_guard + 20} {
    puts [format "ECO edit: %s at %.1f ps of hold left: its setup slack, %.1f ps, leaves no room for a delay cell" \
      $name $hold $setup]
    incr skipped
    continue
  }
  set buffer_name eco_hold_[expr {$count + 1}]
  # insert_buffer appends a number to the names that it is given, and returns the instance
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_cells 0]] 0] -load_pins $pin \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  set chosen ""
  foreach cell_name $hold_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell_name] 0]
    set setup [get_property $pin slack_max]
    set new_hold [get_property $pin slack_min]
    if {$setup ne "" && $setup < $setup_guard} {
      break
    }
    set chosen $cell_name
    if {$new_hold >= $buffer_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    # The delay cell stays in this session's netlist, which is never written, but not in the edits
    puts [format "ECO edit: %s at %.1f ps of hold left: a delay cell would take setup under %s ps" $name $hold $setup_guard]
    incr skipped
    continue
  }
  replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
  puts [format "ECO edit: %s %s before %s, hold %.1f to %.1f ps, setup %.1f ps" $buffer_name $chosen $name \
    $hold [get_property $pin slack_min] [get_property $pin slack_max]]
  lappend edit_buffers $name $chosen $buffer_name
  incr count
}

report_routed_figures ECO edited
set edits_file $::env(RESULTS_DIR)/$::env(ECO_OUT)_edits.tcl
set out [open $edits_file w]
puts $out "# Generated by flow/spadefish_smx/eco_edits.tcl from $::env(ECO_IN).odb: edits for eco_route.tcl"
puts $out "set eco_resizes [list $edit_resizes]"
puts $out "set eco_buffers [list $edit_buffers]"
close $out
puts "ECO edits: [expr {[llength $edit_resizes] / 2}] drivers resized, [expr {[llength $edit_buffers] / 3}] delay cells, in $edits_file"
