# Leakage recovery on the routed database: LVT cells swapped to their RVT twins by slack
#
# Reads VT_IN, extracts its wires and reads them into each corner, and swaps in rounds every LVT
# cell whose worst setup slack (over its output pins, all corners) is above the round's threshold
# to its RVT twin. After each round timing is updated, and every cell of that round whose slack
# fell below VT_KEEP_PS, or below the slack it had when that was lower, goes back to LVT, until no
# such cell is left. Cells that drive a clock net (tree buffers, clock gates) keep their flavour,
# and so do the cells whose RVT fast view lacks arcs of the slow one (XOR, XNOR, half adders: the
# kit's RVT FF library is of another release). The flavours share footprints and pins, so no wire
# changes. Writes VT_OUT; VT_IN is never overwritten, so the stage repeats.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_parasitics.tcl]

load_design $::env(VT_IN).odb 5_1_grt.sdc
if {[info exists ::env(VT_SDC)] && $::env(VT_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VT_SDC)
}
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(VT_OUT)_before
report_routed_figures VT before

set keep $::env(VT_KEEP_PS)
set thresholds $::env(VT_THRESHOLDS_PS)

# Cells that drive a clock net, by name as the timer spells it
set clock_drivers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_drivers [string map {\\ {}} [$inst getName]] 1
    }
  }
}
puts "VT cells that drive a clock net: [dict size $clock_drivers]"

proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flavour_count {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# LVT cells that may change, with their RVT twin
set candidates {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $ref -> base]} {
    continue
  }
  if {[regexp {^(XOR|XNOR|HA)} $base] || [dict exists $clock_drivers [get_full_name $cell]]} {
    continue
  }
  # Physical cells (taps, fill, decaps) have no output and stay as they are
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
    continue
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {$twin eq ""} {
    continue
  }
  lappend candidates [list $cell $ref [lindex $twin 0]]
}
puts "VT candidates: [llength $candidates]"

set swapped 0
foreach threshold $thresholds {
  # Cells above the threshold, with the slack they had
  set round {}
  set left {}
  foreach entry $candidates {
    lassign $entry cell ref twin
    set slack [cell_slack $cell]
    if {$slack > $threshold} {
      lappend round [list $cell $ref $twin $slack]
    } else {
      lappend left $entry
    }
  }
  foreach entry $round {
    lassign $entry cell ref twin
    replace_cell $cell $twin
  }
  # Back to LVT where a path fell below its bound
  set pass 0
  set kept $round
  while {1} {
    incr pass
    set back {}
    set still {}
    foreach entry $kept {
      lassign $entry cell ref twin before
      set bound [expr {min($keep, $before)}]
      if {[cell_slack $cell] < $bound} {
        lappend back $entry
      } else {
        lappend still $entry
      }
    }
    foreach entry $back {
      lassign $entry cell ref
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      lappend left [lrange $entry 0 2]
    }
    set kept $still
    puts "VT threshold $threshold ps, pass $pass: [llength $round] swapped, [llength $back] back"
    if {[llength $back] == 0 || $pass >= 8} {
      break
    }
  }
  incr swapped [llength $kept]
  set candidates $left
  set counts [flavour_count]
  puts [format "VT after threshold %s ps: %d cells RVT in all, LVT %d, SLVT %d, RVT %d" $threshold $swapped \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
}

report_routed_figures VT after
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUT).odb
