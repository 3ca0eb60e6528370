# ECO on the routed top: hold, slew and capacitance
#
# Reads the routed and filled database ECO_IN (5_3_fillcell), extracts its wires and reads them
# into each corner, repairs slew and capacitance and then hold to ECO_HOLD_MARGIN (ps), legalises
# only the new and resized cells, reroutes the nets whose pins changed or moved, fills again, and
# writes ECO_OUT. Its input is never overwritten, so the stage repeats.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/../common/routed_parasitics.tcl

load_design $::env(ECO_IN).odb 5_1_grt.sdc
set block [ord::get_db_block]

# Constraints as the tree's repair read them
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

proc report_figures {label} {
  report_routed_figures ECO $label
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}

read_routed_parasitics $::env(ECO_OUT)_before
report_figures before

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Repair: the hold delay cells are freed as in the tree's repair
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

# Only new and resized cells move: every other placed cell is locked while they are legalised
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells new or resized: [llength $changed]"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO nets to route again: [dict size $nets], wires removed: $destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_routed_parasitics $::env(ECO_OUT)_after
report_figures after

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
