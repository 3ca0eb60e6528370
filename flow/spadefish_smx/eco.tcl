# ECO on the routed top: slew and hold by Vt swaps, and a list of the edits that swaps cannot make
# The flavours of a cell share its footprint and pins, so a swap moves no cell and changes no
# wire, and nothing is routed again. A first version inserted hold buffers and rerouted their
# nets in the session that had extracted the wires, and its detailed routing took up every net of
# the top and did not converge, with only 87 nets to route (trials top-eco-1 and top-eco-2 in
# runs/spadefish_smx-eco.rst). Extraction reorders the wires and drops the router's patches, so
# this session changes nothing but flavours in what it writes: the edits that need cells placed
# and nets routed (a larger driver where the fastest flavour still breaks the slew limit, a delay
# cell before an endpoint still under the hold margin) are only chosen here, on the extracted
# wires, and written to ECO_OUT_edits.tcl, which eco_route.tcl applies to a fresh read.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/../common/routed_parasitics.tcl

load_design $::env(ECO_IN).odb 5_1_grt.sdc
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Constraints as the tree's repair read them
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

read_routed_parasitics $::env(ECO_OUT)
report_routed_figures ECO before
report_check_types -max_slew -max_capacitance -violators -max_count 10

# Margins in the constraints' unit, ps
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_guard $::env(ECO_SETUP_GUARD)

# Flavours from fast to slow
set flavours {SL L R}

proc twin {cell step} {
  global flavours
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base flavour]} {
    return ""
  }
  # The kit's RVT fast views of these lack arcs that the other flavours have
  if {[regexp {^(XOR|XNOR|HA)} $base]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $flavours $index]] 0]
}

# Cells that drive a clock net keep their flavour
set clock_drivers [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_drivers [string map {\\ {}} [$inst getName]] 1
    }
  }
}

proc clock_cell {cell} {
  global clock_drivers
  return [dict exists $clock_drivers [get_full_name $cell]]
}

proc setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Port skew: the clock buffers of late port registers take a faster flavour (eco_port_skew.tcl)
source $::env(TOP_FLOW_DIR)/eco_port_skew.tcl

# Slew: the driver of each pin over its limit takes the next faster flavour
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -max_count 100000
  set text [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set faster [twin $cell -1]
    if {$faster ne "" && ![clock_cell $cell]} {
      replace_cell $cell $faster
      incr count
    }
  }
  puts "ECO slew round $round: [dict size $drivers] drivers over, $count swapped faster"
  incr slew_swaps $count
  if {$count == 0} {
    break
  }
}

# Setup: on each path under ECO_SETUP_MARGIN, every data-path cell that has a faster flavour takes
# it, unless its own hold slack would fall under ECO_HOLD_GUARD. Run closure-2's first ECO left one
# path at -4.6 ps (u_row_stats.u_merge.row_1[27]_reg/D), on which sign-off read the same figure.
proc hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_guard $::env(ECO_HOLD_GUARD)
set setup_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set path_cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $path_cells] {
    set cell [get_cells $name]
    set faster [twin $cell -1]
    if {$faster eq "" || [clock_cell $cell] || [hold_slack $cell] <= $hold_guard} {
      continue
    }
    replace_cell $cell $faster
    incr count
  }
  puts "ECO setup round $round: [llength $paths] endpoints under $setup_margin ps, $count swapped faster"
  incr setup_swaps $count
  if {$count == 0} {
    break
  }
}

# Clock gates still under the setup margin: the buffers that clock the gate alone take the next
# slower flavour, one step a round, which clocks the gate and its registers later. In run
# closure-2 the routed tree clocked u_p_output.g_bank[7]'s gate 114 ps earlier than the tree's own
# estimate, 65 ps ahead of g_bank[0]'s, and the gate's enable from p_ready read +8.3 ps in the top's
# sign-off and -0.5 ps in flat timing. The hold round below then restores the hold of the paths
# into the gate's registers.
proc private_clock_buffers {pin} {
  set buffers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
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
set clock_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set count 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] ne "ENA"} {
      continue
    }
    set gate [get_cells -of_objects $endpoint]
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    foreach cell [private_clock_buffers $clock_pin] {
      set slower [twin $cell 1]
      if {$slower ne ""} {
        puts "ECO clock round $round: [get_full_name $cell] ([get_property $cell ref_name]) before\
          [get_full_name $clock_pin] to [get_name $slower]"
        replace_cell $cell $slower
        incr count
        break
      }
    }
  }
  puts "ECO clock round $round: $count private clock buffers of gates under $setup_margin ps swapped slower"
  incr clock_swaps $count
  if {$count == 0} {
    break
  }
}

# Hold: on each path under the margin, the data-path cell with the most setup slack takes the
# next slower flavour, as long as its setup slack stays above the guard
set hold_swaps 0
for {set round 1} {$round <= 12} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  # The paths are read in full before any swap, since a swap invalidates them
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend path_cells $cells
  }
  set chosen [dict create]
  foreach cells $path_cells {
    set best ""
    set best_slack 0
    foreach name $cells {
      set cell [get_cells $name]
      if {[twin $cell 1] eq "" || [clock_cell $cell]} {
        continue
      }
      set slack [setup_slack $cell]
      if {$slack > $setup_guard && ($best eq "" || $slack > $best_slack)} {
        set best $cell
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] 1
    }
  }
  set count 0
  foreach name [dict keys $chosen] {
    set cell [get_cells $name]
    replace_cell $cell [twin $cell 1]
    incr count
  }
  puts "ECO hold round $round: [llength $paths] endpoints under $hold_margin ps, $count swapped slower"
  incr hold_swaps $count
  if {$count == 0} {
    break
  }
}
puts "ECO swaps: $port_swaps clock buffers faster for port skew, $slew_swaps faster for slew, $setup_swaps faster for setup, $clock_swaps clock buffers slower,\
  $hold_swaps slower for hold"

report_routed_figures ECO after
# The summary line above read -1370.7 ps at SS in run closure-1 while the path reports below read
# +10.3 ps, so the worst path of each corner is printed beside it.
foreach corner [sta::scenes] {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -violators -max_count 10
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# The swaps, read before any edit below changes the netlist in this session
set swaps [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master} {
    dict set swaps [$inst getName] $master
  }
}

# An error in choosing the edits stops this session, and the stage fails
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# Write
# OpenRCX reorders the wires it extracts and drops the detailed router's patches with them, so the
# swaps go onto a fresh read of ECO_IN, not into the database in memory.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/$::env(ECO_IN).odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
puts "ECO wrote $::env(ECO_OUT).odb: [dict size $swaps] swaps on the wires of $::env(ECO_IN).odb"
