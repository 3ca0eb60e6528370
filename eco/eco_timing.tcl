# Release 1.1: setup on the routed ECO met by faster flavours of the ECO's own cells
#
# Reads ECO_IN.odb (the routed, filled ECO), extracts it, and in functional mode on every path
# under ECO_SETUP_MARGIN ps at any corner swaps the ECO's cells on it (new gates and registers, names in
# ECO_CELLS) to the next faster flavour, unless a cell's own hold slack would fall under
# ECO_HOLD_GUARD ps. The flavours share footprint and pins, so nothing is placed or routed again.
# Extraction reorders the wires and drops the router's patches, so the swaps go onto a fresh read
# of ECO_IN, which is written as ECO_OUT.odb. Old cells are never swapped: a path that still misses
# after the rounds is printed and fails the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/../common/routed_parasitics.tcl

load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set block [ord::get_db_block]

# The stage's own constraints, as the final timing report reads them. The tree's constraints add
# hold uncertainty that sign-off does not: 1.0.1's recovered top read -4.3 ps of hold at FF in them,
# and +3.3 ps in its own and in sign-off.
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(ECO_OUT)
report_routed_figures ECO_timing before

# The ECO's cells, by the names that patch_database.tcl gave them
set eco_cells [dict create]
foreach pattern $::env(ECO_CELLS) {
  foreach cell [get_cells -quiet $pattern] {
    dict set eco_cells [get_full_name $cell] 1
  }
}
puts "ECO timing: [dict size $eco_cells] cells of the ECO"

set flavours {SL L R}
proc faster_twin {cell} {
  global flavours
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base flavour]} {
    return ""
  }
  # The kit's RVT fast views of these lack arcs that the other flavours have
  if {[regexp {^(XOR|XNOR|HA)} $base]} {
    set faster [expr {$flavour eq "L" ? "SL" : ""}]
  } else {
    set faster [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
  }
  if {$faster eq "" || $flavour eq "SL"} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$faster] 0]
}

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
set swaps [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set path_cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $eco_cells $name]} {
          dict set path_cells $name 1
        }
      }
    }
  }
  set count 0
  foreach name [dict keys $path_cells] {
    set cell [get_cells $name]
    set faster [faster_twin $cell]
    if {$faster eq "" || [hold_slack $cell] <= $hold_guard} {
      continue
    }
    replace_cell $cell $faster
    dict set swaps $name [get_name $faster]
    incr count
  }
  puts "ECO timing round $round: [llength $paths] endpoints under $setup_margin ps, $count ECO cells swapped faster"
  if {$count == 0} {
    break
  }
}
report_routed_figures ECO_timing after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set misses [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
foreach path $misses {
  puts "ECO timing: setup miss at [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]] ps"
}
set hold_misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
foreach path $hold_misses {
  puts "ECO timing: hold miss at [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]] ps"
}

# The swaps onto a fresh read
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/$::env(ECO_IN).odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swaps {
  set inst [$fresh_block findInst [string map {\[ \\[ \] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO timing: no cell $name in the fresh read"
  }
  $inst swapMaster [$fresh findMaster $master]
  puts "ECO timing: $name to $master"
}
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
puts "ECO timing wrote $::env(ECO_OUT).odb: [dict size $swaps] swaps"
if {[llength $misses] > 0 || [llength $hold_misses] > 0} {
  error "ECO timing: [llength $misses] setup and [llength $hold_misses] hold misses left"
}
