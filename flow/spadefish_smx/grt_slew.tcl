# Slew of long wires behind weak drivers, on the global routes (a stage after 5_1_grt)
#
# Reads GRT_SLEW_IN.odb (the flow's global routing with its repairs) and writes 5_1_grt.odb, which
# detailed routing reads. On the top's global routes of run closure-9 (read again from the same
# inputs in run closure-10), the net from place11096, a BUFx2 at (214, 142) um, runs 127 um north to
# _35656_/D alone (20.8 fF of wire, 0.34 fF of pin): the estimate on the global routes read
# 196.6 ps of slew at SS at that pin and 137.3 ps at the driver, under the 224 ps that the flow's
# repair aims at with its 30% margin, so no repair touched it. The extracted routed wire read
# 328.6 ps against the limit of 320 ps in runs closure-4 to closure-9, 1.67 times the estimate, and
# with a BUFx4 (SLVT) on the same wire still 283 ps (closure-8's ECO): the estimate reads the slew
# that a long wire adds behind its driver too low, the more so as the driver grows. So a net whose
# slew rises along its wire by more than GRT_SLEW_RISE ps and whose worst pin with a slew limit
# reads over GRT_SLEW_AIM ps takes the smallest larger size of its driver's kind and flavour that
# brings its pins under GRT_SLEW_AIM ps. The aim is 150 ps: the limit over that net's 1.67 is
# 192 ps, and the rest is for the larger share of the wire behind a larger driver. A net that no
# size brings under the aim keeps its driver and is listed. The resized cells are legalised and
# their nets routed globally again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_SLEW_IN).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set aim $::env(GRT_SLEW_AIM)
set rise $::env(GRT_SLEW_RISE)

# Worst slew over a list of pins
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Larger sizes of a cell's kind in its own flavour, smallest first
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
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$other > $strength && !$barred} {
      lappend found [list $other $name]
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -unique -index 1 $found]] {lindex $entry 1}]
}

# The nets: a pin that has a slew limit reads over the aim, its net has one cell driver, and the
# slew rises along the wire by more than the rise. Pins without a limit (the SRAM models' inputs)
# are not judged by sign-off either. The report lists pins by slack, smallest first; the last one
# listed must lie above the aim, or the list was too short.
set listed 20000
utl::teeStringBegin
report_check_types -max_slew -max_count $listed
set text [utl::teeStringEnd]
set nets [dict create]
set rows 0
set last_slew ""
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin_name limit slew]} {
    continue
  }
  incr rows
  set last_slew $slew
  if {$slew <= $aim} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if {$slew - $driver_slew <= $rise} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $nets $name]} {
    dict set nets $name [list $slew $driver_slew $name [list $pin]]
  } else {
    lassign [dict get $nets $name] worst - - pins
    dict set nets $name [list [expr {max($worst, $slew)}] $driver_slew $name [concat $pins [list $pin]]]
  }
}
if {$rows == $listed && $last_slew > $aim} {
  error "grt_slew: the $listed pins listed all read over $aim ps; list more"
}
set candidates [lsort -real -decreasing -index 0 [dict values $nets]]
puts "grt_slew: [llength $candidates] nets over $aim ps with more than $rise ps of rise along the wire"

global_route -start_incremental
set resized 0
set left 0
foreach entry $candidates {
  lassign $entry worst driver_slew name pins
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set original [get_property $cell ref_name]
  set sizes [larger_sizes $cell]
  if {[llength $sizes] == 0} {
    puts [format "grt_slew: %s (%s) drives %s at %.1f ps and has no larger size" \
      [get_full_name $cell] $original $name $worst]
    incr left
    continue
  }
  set chosen ""
  foreach size $sizes {
    replace_cell $cell [lindex [get_lib_cells */$size] 0]
    set now [worst_slew $pins]
    if {$now <= $aim} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    # A wire that no driver brings under the aim keeps its driver: a larger one would only cost
    # area and input load
    replace_cell $cell [lindex [get_lib_cells */$original] 0]
    puts [format "grt_slew: %s (%s) drives %s at %.1f ps and no larger size brings it under %s ps; kept" \
      [get_full_name $cell] $original $name $worst $aim]
    incr left
    continue
  }
  puts [format "grt_slew: %s %s to %s, %s from %.1f to %.1f ps (rise along the wire %.1f ps)" \
    [get_full_name $cell] $original $chosen $name $worst $now [expr {$worst - $driver_slew}]]
  incr resized
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_slew.rpt
estimate_parasitics -global_routing
puts "grt_slew: $resized drivers resized, $left nets still over $aim ps"
report_check_types -max_slew -max_capacitance -violators -max_count 10
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
