# Release 1.1 on release 1.0.1's recovered, routed top: the patched netlist's new and changed logic
# brought into the database, placed with every old cell locked, and only the touched nets routed
#
# eco/cone_diff.py lists the new registers, the endpoints whose function changed and the patched
# netlist's gates behind them (ECO_PATCH). Leaves are found in the database by the register, macro
# or port that drives them, and the gates are copied under new names. The layout has no spare
# cells, so this is a base-layer change. Incremental global routing has to be open while the
# netlist changes, so the patch and the routing share this session; the patched, unrouted
# database is written on the way (ECO_PATCHED).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set prefix $::env(ECO_PREFIX)
set record [open $::env(ECO_RECORD) w]

proc note {text} {
  global record
  puts "ECO patch: $text"
  puts $record $text
}

# Start state, for the placement lock and the touched nets
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# Masters
# New cells start in RVT. The kit's RVT fast views of XOR, XNOR and HA lack arcs that the other
# flavours have, so those start in LVT.
proc eco_master {type} {
  global db
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_[A-Z]+$} $type -> drive]} {
    set name SDFHx${drive}_ASAP7_75t_R
  } elseif {[regexp {^(XOR|XNOR|HA)} $type]} {
    regsub {_ASAP7_75t_[A-Z]+$} $type _ASAP7_75t_L name
  } else {
    regsub {_ASAP7_75t_[A-Z]+$} $type _ASAP7_75t_R name
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "ECO patch: no master $name for $type"
  }
  return $master
}

# The database keeps the brackets of flattened register names escaped
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The leaves' drivers in the database
set leaf_terms [dict create]
dict for {net leaf} [dict get $patch leaves] {
  switch [dict get $leaf kind] {
    reg - macro {
      set inst [$block findInst [db_name [dict get $leaf inst]]]
      if {$inst eq "NULL"} {
        if {[dict get $leaf inst] ni [lmap register [dict get $patch added_registers] {dict get $register name}]} {
          error "ECO patch: no cell [dict get $leaf inst] for a leaf"
        }
      } else {
        set iterm [$inst findITerm [dict get $leaf pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "ECO patch: leaf [dict get $leaf inst]/[dict get $leaf pin] has no net"
        }
        dict set leaf_terms $net [list inst $inst $iterm]
      }
    }
    port {
      set bterm [$block findBTerm [dict get $leaf name]]
      if {$bterm eq "NULL"} {
        error "ECO patch: no port [dict get $leaf name]"
      }
      dict set leaf_terms $net [list port $bterm]
    }
    const {
      dict set leaf_terms $net [list const [dict get $leaf value]]
    }
  }
}

# New registers, anchored where their inputs come from
set added [dict create]
foreach register [dict get $patch added_registers] {
  set name [dict get $register name]
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "ECO patch: register $name is already in the database"
  }
  dict set added $name $register
}

set gates [dict create]
foreach gate [dict get $patch gates] {
  dict set gates [dict get $gate name] $gate
}

# Driver of each net of the patched netlist among the copied gates and new registers
set drivers [dict create]
foreach {kind cells} [list gate $gates register $added] {
  dict for {name cell} $cells {
    dict for {pin net} [dict get $cell pins] {
      if {$pin in {Y QN H L}} {
        dict set drivers $net [list $kind $name]
      }
    }
  }
}

# Old cells behind a net of the patched netlist, through the copied gates
proc leaf_points {net seen_name} {
  upvar $seen_name seen
  global drivers gates leaf_terms anchors
  if {[dict exists $seen $net]} {
    return {}
  }
  dict set seen $net 1
  if {[dict exists $leaf_terms $net]} {
    set term [dict get $leaf_terms $net]
    if {[lindex $term 0] eq "inst"} {
      return [list [center [lindex $term 1]]]
    }
    return {}
  }
  if {![dict exists $drivers $net]} {
    return {}
  }
  lassign [dict get $drivers $net] kind name
  if {$kind eq "register"} {
    if {[dict exists $anchors $name]} {
      return [list [dict get $anchors $name]]
    }
    return {}
  }
  set points {}
  dict for {pin input} [dict get [dict get $gates $name] pins] {
    if {$pin ni {Y H L}} {
      lappend points {*}[leaf_points $input seen]
    }
  }
  return $points
}

set anchors [dict create]
foreach pass {1 2} {
  dict for {name register} $added {
    set seen [dict create]
    set points [leaf_points [dict get [dict get $register pins] D] seen]
    if {[llength $points] > 0} {
      dict set anchors $name [mean $points]
    }
  }
}
dict for {name register} $added {
  if {![dict exists $anchors $name]} {
    error "ECO patch: no anchor for register $name"
  }
}

# Each gate goes where the endpoints it feeds lie
set endpoint_points [dict create]
dict for {endpoint net} [dict get $patch changed_endpoints] {
  set inst [$block findInst [db_name [lindex [split $endpoint /] 0]]]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance for the endpoint $endpoint"
  }
  dict lappend endpoint_points $net [center $inst]
}
dict for {endpoint net} [dict get $patch new_register_pins] {
  dict lappend endpoint_points $net [dict get $anchors [lindex [split $endpoint /] 0]]
}
set loads [dict create]
dict for {name gate} $gates {
  dict for {pin net} [dict get $gate pins] {
    if {$pin ni {Y H L}} {
      dict lappend loads $net $name
    }
  }
}
set gate_points [dict create]
proc gate_point {name} {
  global gate_points gates loads endpoint_points
  if {[dict exists $gate_points $name]} {
    return [dict get $gate_points $name]
  }
  dict set gate_points $name {}
  set net [dict get [dict get $gates $name] pins Y]
  set points {}
  if {[dict exists $endpoint_points $net]} {
    lappend points {*}[dict get $endpoint_points $net]
  }
  if {[dict exists $loads $net]} {
    foreach load [dict get $loads $net] {
      set point [gate_point $load]
      if {$point ne {}} {
        lappend points $point
      }
    }
  }
  if {[llength $points] == 0} {
    error "ECO patch: gate $name feeds nothing"
  }
  dict set gate_points $name [mean $points]
  return [dict get $gate_points $name]
}

# Cells
set created {}
set index 0
set inst_of [dict create]
dict for {name gate} $gates {
  set inst [odb::dbInst_create $block [eco_master [dict get $gate type]] ${prefix}_[incr index]]
  lassign [gate_point $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set inst_of $name $inst
  lappend created $inst
}
dict for {name register} $added {
  set inst [odb::dbInst_create $block [eco_master [dict get $register type]] [db_name $name]]
  lassign [dict get $anchors $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set inst_of $name $inst
  lappend created $inst
}
note "cells created: [dict size $gates] gates, [dict size $added] registers"

# Nets that the copied gates and new registers drive
set net_of [dict create]
set net_index 0
dict for {net driver} $drivers {
  dict set net_of $net [odb::dbNet_create $block ${prefix}_net_[incr net_index]]
}

set touched [dict create]

# Changed endpoints move to the copied logic
set old_nets {}
dict for {endpoint net} [dict get $patch changed_endpoints] {
  lassign [split $endpoint /] inst_name pin
  set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [dict get $net_of $net]
  $iterm disconnect
  $iterm connect $new_net
  lappend old_nets $old_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
}

# Dead gates swept
# The work list holds net names, since a destroyed net's handle must not be used again. The nets
# that fed a removed gate and stay are its taps on the leaves' buffer trees, which the new gates
# take again where they can, so that those trees keep about the loads they were timed with.
set removed {}
set freed_candidates {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set live [expr {[llength [$net getBTerms]] > 0}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live || $driver eq ""} {
    continue
  }
  if {[regexp {^(SDF|DFF|ICG|DLL)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set outputs_live 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$other getName] ne [$net getName]} {
        set outputs_live 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$outputs_live} {
    continue
  }
  lappend removed [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input [$block findNet $input]
    lappend work $input
  }
  lappend freed_candidates {*}$inputs
}
set freed [dict create]
foreach name $freed_candidates {
  if {[$block findNet $name] ne "NULL"} {
    dict set freed $name 1
  }
}
note "dead gates swept: [llength $removed], taps freed: [dict size $freed]"
foreach name [lsort -dictionary $removed] {
  puts $record "removed $name"
}

# The nets in a driver's buffer tree, for a load to take the nearest
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set tie_nets [dict create]
proc leaf_net {net point} {
  global leaf_terms net_of block db prefix tie_nets created freed
  if {[dict exists $net_of $net]} {
    return [dict get $net_of $net]
  }
  if {![dict exists $leaf_terms $net]} {
    error "ECO patch: net $net has neither a driver among the new cells nor a leaf"
  }
  set term [dict get $leaf_terms $net]
  switch [lindex $term 0] {
    const {
      set value [lindex $term 1]
      if {![dict exists $tie_nets $value]} {
        set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set inst [odb::dbInst_create $block $master ${prefix}_tie_$value]
        $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
        $inst setPlacementStatus PLACED
        lappend created $inst
        set tie_net [odb::dbNet_create $block ${prefix}_tie_${value}_net]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
        dict set tie_nets $value $tie_net
      }
      return [dict get $tie_nets $value]
    }
    port {
      return [[lindex $term 1] getNet]
    }
    inst {
      # A tap that a removed gate freed comes first, else the nearest net of the tree
      set tree [buffer_tree [[lindex $term 2] getNet]]
      set taps {}
      foreach candidate $tree {
        if {[dict exists $freed [$candidate getName]]} {
          lappend taps $candidate
        }
      }
      if {[llength $taps] == 0} {
        set taps $tree
      }
      set best ""
      set best_distance -1
      foreach candidate $taps {
        set d [distance [net_point $candidate] $point]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $candidate
          set best_distance $d
        }
      }
      return $best
    }
  }
}

# Connections of the copied gates
# A gate further than ECO_TAP_REACH um from its tap on a leaf's tree reads it through a buffer of
# its own placed at the tap's driver, so that the old net drives a short wire and the buffer the
# long one. The first routing of 1.1 hung the wire to the status compare on u_p_output's pointer
# tree and cost three g_bank paths up to 16 ps.
set tap_reach [expr {$::env(ECO_TAP_REACH) * $unit}]
set tap_buffers [dict create]
dict for {name gate} $gates {
  set inst [dict get $inst_of $name]
  set point [center $inst]
  dict for {pin net} [dict get $gate pins] {
    set db_net [leaf_net $net $point]
    if {![dict exists $net_of $net] && [lindex [dict get $leaf_terms $net] 0] eq "inst"} {
      set tap_point [net_point $db_net]
      if {[distance $tap_point $point] > $tap_reach} {
        set tap_name [$db_net getName]
        if {![dict exists $tap_buffers $tap_name]} {
          set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}_tap_[expr {[dict size $tap_buffers] + 1}]]
          $buffer setLocation [expr {int([lindex $tap_point 0])}] [expr {int([lindex $tap_point 1])}]
          $buffer setPlacementStatus PLACED
          lappend created $buffer
          set buffered [odb::dbNet_create $block ${prefix}_tap_net_[expr {[dict size $tap_buffers] + 1}]]
          [$buffer findITerm A] connect $db_net
          [$buffer findITerm Y] connect $buffered
          dict set tap_buffers $tap_name $buffered
          dict set touched [$buffered getName] $buffered
        }
        dict set touched $tap_name $db_net
        set db_net [dict get $tap_buffers $tap_name]
      }
    }
    [$inst findITerm $pin] connect $db_net
    dict set touched [$db_net getName] $db_net
  }
}
note "tap buffers: [dict size $tap_buffers]"

# The new registers: data and output from the patch, the clock from the nearest leaf of their clock
# gate's tree, the scan enable from the nearest scan flop's
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc sink_point {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend points [center [$iterm getInst]]
    }
  }
  return [mean $points]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    lappend scan_flops $inst
  }
}

# With a clock net given, only flops on that net count, so that a chain link into them sees no skew
proc nearest_scan_flop {point clock_net} {
  global scan_flops
  set best ""
  set best_distance -1
  foreach inst $scan_flops {
    if {$clock_net ne {} && [[$inst findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

set clock_pins {}
dict for {name register} $added {
  set inst [dict get $inst_of $name]
  set point [dict get $anchors $name]
  set pins [dict get $register pins]
  set data_net [leaf_net [dict get $pins D] $point]
  [$inst findITerm D] connect $data_net
  dict set touched [$data_net getName] $data_net
  set output_net [dict get $net_of [dict get $pins QN]]
  [$inst findITerm QN] connect $output_net
  dict set touched [$output_net getName] $output_net

  set clock_leaf [dict get $patch leaves [dict get $pins CLK]]
  set gate [$block findInst [db_name [dict get $clock_leaf inst]]]
  if {$gate eq "NULL"} {
    error "ECO patch: no clock gate [dict get $clock_leaf inst] for $name"
  }
  set best ""
  set best_distance -1
  foreach leaf [clock_leaves [[$gate findITerm [dict get $clock_leaf pin]] getNet]] {
    set d [distance [sink_point $leaf] $point]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO patch: the tree of [dict get $clock_leaf inst] has no leaf"
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] $best
  lappend clock_pins $name/CLK
  note "register $name: clock leaf [$best getName] of [dict get $clock_leaf inst]"

  set neighbour [nearest_scan_flop $point {}]
  set enable_net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  dict set touched [$enable_net getName] $enable_net
}

# Scan: each group of new registers on one clock gate joins the chain in front of the old scan
# flop nearest to the group, in the order of their names
set groups [dict create]
dict for {name register} $added {
  dict lappend groups [dict get $register pins CLK] $name
}
dict for {clock names} $groups {
  set names [lsort -dictionary $names]
  set point [mean [lmap name $names {dict get $anchors $name}]]
  set leaf [[[dict get $inst_of [lindex $names 0]] findITerm CLK] getNet]
  set successor [nearest_scan_flop $point $leaf]
  if {$successor eq ""} {
    error "ECO patch: no old scan flop on [$leaf getName] for the chain"
  }
  set in_term [$successor findITerm SI]
  set chain_net [$in_term getNet]
  $in_term disconnect
  dict set touched [$chain_net getName] $chain_net
  foreach name $names {
    set inst [dict get $inst_of $name]
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $in_term connect $chain_net
  note "scan: [llength $names] registers join the chain in front of [$successor getName]: $names"
}

# Every signal pin of a new cell is connected
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "ECO patch: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}


# Supplies of the new cells
global_connect

# Placement: only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Slew and load of the new nets
# Copied gates, tap buffers and new flops drive wires up to the width of the die: run eco11-4's
# sign-off read 29 pins over the 320 ps slew limit at SS, up to 594 ps at eco11_24/B behind a tap
# buffer. repair_design, on placement parasitics, resizes and buffers the new nets alone: every
# old cell and every old signal net (the taps too) is dont_touch while it runs, and only RVT cells
# may be used, as for the other new cells. Its cells are renamed into the ECO's names.
estimate_parasitics -placement
set new_cells [dict create]
foreach inst $created {
  dict set new_cells [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# dont_touch is kept in the database, and set on the supply nets too it stopped global_connect:
# run eco11-5's final gate found 208,022 supply pins on no supply net. The supply nets are left
# free, and the hold is taken off again at once.
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_index 0
set repair_net_index 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $created $inst] < 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $before_nets [$net getName]]
          && ![string match ${prefix}* [$net getName]]} {
        $net rename ${prefix}_repair_net_[incr repair_net_index]
      }
    }
    $inst rename ${prefix}_repair_[incr repair_index]
    lappend created $inst
  }
}
note "repair of the new nets: $repair_index cells added"
global_connect
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators -max_count 20

foreach inst $created {
  lassign [$inst getLocation] x y
  puts $record "placed [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]"
}

# Old cells must not have moved or changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "ECO patch: old cell $name moved or changed"
  }
}

foreach pin $clock_pins {
  puts $record "clock_pin $pin"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_PATCHED).odb
if {[env_var_equals ECO_PATCH_ONLY 1]} {
  close $record
  puts "ECO patch: stopped after the patch (ECO_PATCH_ONLY)"
  exit
}

# Routing of the touched nets
set touched_signal [dict create]
dict for {name net} $touched {
  if {![$net isSpecial]} {
    dict set touched_signal $name $net
  }
}
note "nets touched: [dict size $touched_signal]"
foreach name [lsort -dictionary [dict keys $touched_signal]] {
  puts $record "touched $name"
}
source $::env(TOP_FLOW_DIR)/route_touched.tcl
set access_nets [route_touched $touched_signal $::env(ECO_ROUTE_END_ITERATION) 3 $::env(REPORTS_DIR)/5_eco_drc.rpt \
  $::env(RESULTS_DIR)/$::env(ECO_IN).odb]
foreach name $access_nets {
  puts $record "access $name"
}
note "nets routed again for a pin without access point: [llength $access_nets]"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $record

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
