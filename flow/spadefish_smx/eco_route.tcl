# Routed ECO, second session: the edits that eco_edits.tcl chose, placed and routed
#
# Reads ECO_OUT.odb (the routed top with the ECO's Vt swaps) and ECO_OUT_edits.tcl, and writes
# ECO_OUT_routed.odb. No extraction runs in this session, so the router's wires stay as it left
# them. The recipe follows 'signoff help closing' (ECOs): fillers out, incremental global routing
# opened, the edits made, only the new and resized cells legalised while every other cell is
# locked, the wires of each net whose pins changed or moved destroyed, incremental global routing
# closed, detailed routing, fill and supplies again. With ECO_ROUTE_ALL at 1 every signal net is
# routed again from its guides, not only the touched ones. The session fails if any net is left
# unrouted, the router leaves a violation or stops, and the stage and make signoff fail with it
# (flow/spadefish_smx.mk): no design is written then.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OUT).odb 5_1_grt.sdc
source $::env(RESULTS_DIR)/$::env(ECO_OUT)_edits.tcl
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)_routed.odb

if {[llength $eco_resizes] == 0 && [llength $eco_buffers] == 0} {
  puts "ECO route: no edits, 0 nets routed again"
  orfs_write_db $output
  exit
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set hold_cells $::env(ECO_HOLD_CELLS)
unset_dont_use [get_lib_cells $hold_cells]
foreach {name master} $eco_resizes {
  puts "ECO route: $name to $master"
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
set unit [$block getDbUnitsPerMicron]
foreach {pin_name master buffer_name} $eco_buffers {
  set pin [get_pins $pin_name]
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$load eq "NULL" || $load eq ""} {
    error "ECO route: no instance for $pin_name"
  }
  lassign [$load getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pin \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
}

# Only new and resized cells move: every other placed cell is locked while they are legalised
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO route: cells new or resized: $changed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# With ECO_ROUTE_ALL at 1 every signal net loses its wires and is routed again from its guides,
# the clock nets keeping theirs ('signoff help closing': on a routed block that took 20 minutes and
# kept slack within 7 ps, where routing only the touched nets can stop on untouched ones)
if {[env_var_equals ECO_ROUTE_ALL 1]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO route: $moved old cells resized or moved"
source $::env(TOP_FLOW_DIR)/route_touched.tcl
route_touched $nets $::env(ECO_ROUTE_END_ITERATION) $::env(ECO_ROUTE_RETRIES) $::env(REPORTS_DIR)/5_eco_drc.rpt \
  $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $output
puts "ECO route wrote [file tail $output]"
