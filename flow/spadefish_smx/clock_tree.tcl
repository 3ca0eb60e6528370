# Balance of the built clock tree, sourced from cts_post.tcl

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sinks below a net: clock gate and register clock pins, through tree buffers
proc clock_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Buffers in series in front of a clock pin, placed at the pin
proc delay_pin {iterm count} {
  global delay_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_master]
  lassign [$iterm getAvgXY] - x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    incr delay_count
    set buffer [odb::dbInst_create $block $master "clkbuf_delay_$delay_count"]
    set output [odb::dbNet_create $block "clknet_delay_$delay_count"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
  }
}

# A clock pin one buffer nearer the root, onto the net in front of its driver; a buffer left
# with no load goes, and the spine's own nets take no sink. A pin is not lifted onto a net whose
# driver stands more than 120 um from it: in run closure-3 a lift put the clock pin of
# u_p_output.g_entry[2].g_slice[6]'s gate on a split buffer 185 um away, and the pin read 364 ps
# of slew at SS after routing against the limit of 320 ps. The next farthest clock-gate pin in
# that tree stood 101 um from its driver and met the limit.
proc lift_pin {iterm} {
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]
      || [string match clkbuf_spine_* [[$driver getInst] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} {
    return 0
  }
  set new_driver [clock_driver $input]
  if {$new_driver ne "NULL"} {
    lassign [$iterm getAvgXY] - x y
    lassign [$new_driver getAvgXY] - driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 120000} {
      return 0
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  if {[llength [$old_net getITerms]] == 1} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
  }
  return 1
}

# Ungated nodes: nets that tree buffers drive and that lead back to the clk port without a gate
proc ungated_nodes {port} {
  set block [ord::get_db_block]
  set nodes {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set driver [[$iterm getInst] findITerm Y]
      lappend nodes [list $output [arrival $driver] {*}[[$iterm getInst] getLocation]]
      lappend nets $output
    }
  }
  return $nodes
}

# A gate's registers, through gates below it too, without the tree builder's dummy loads
proc group_registers {iterm} {
  set inst [$iterm getInst]
  if {[string match clkload* [$inst getName]]} {
    return {}
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set registers {}
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    lappend registers {*}[group_registers $load]
  }
  return $registers
}

proc group_arrival {group} {
  return [mean [lmap register [lindex $group 1] {arrival $register}]]
}

set block [ord::get_db_block]
set ::delay_master BUFx4f_ASAP7_75t_L
set ::delay_count 0

# Arrivals at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sink groups
# A group is a clock gate with the registers behind it, or an ungated register alone, and is
# moved as a whole at its own clock pin. The tree builder's dummy loads are no sinks.
set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [clock_loads $clock_net] {
  if {[string match clkload* [[$iterm getInst] getName]]} {
    continue
  }
  lappend groups [list $iterm [group_registers $iterm]]
}
set arrivals [lsort -real [concat {*}[lmap group $groups {lmap register [lindex $group 1] {arrival $register}}]]]
puts [format "Clock sink groups %d, register arrivals %.1f to %.1f ps, median %.1f" [llength $groups] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

# Target of the registers
# Delay buffers in front of a group change nothing above it, while a pin moved nearer the root
# loads the node that it joins and shifts every other group there. We therefore aim at a high
# percentile (CLOCK_TARGET_PERCENTILE), so that most groups are only delayed. Long chains of
# delay buffers scale differently from the spine between corners, so a lower target gives less
# skew at FF (top-cts-9).
set percentile $::env(CLOCK_TARGET_PERCENTILE)
set ::register_target [lindex $arrivals [expr {[llength $arrivals] * $percentile / 100}]]
puts [format "Register target %.1f ps, percentile %d" $::register_target $percentile]

# Gates on the p_ready path
# p_ready arrives 720 ps after the mean arrival and reaches the enables of the output bank's
# clock gates. Such a gate is clocked ahead of its registers by its own delay and its subtree's,
# which the tree builder made up to 170 ps deep, and p_ready loses all of it. We take that
# subtree down and let the gate (READY_GATE_CELL) drive leaf buffers of 32 registers each, placed
# at their registers. In run closure-1 an RVT ICGx1 with a BUFx4f trunk in front of the leaves put
# the bank's registers 176 ps after the gate (the flow's routed figures), and the gate's setup
# from a 163 ps enable slew was 88 ps. The tree builder's dummy loads on the old subtree go too.
set ::leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::ready_gates {}
set ::ready_registers {}
foreach pin [get_fanout -from [get_ports p_ready] -endpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$inst ni $::ready_gates} {
      lappend ::ready_gates $inst
    }
  } elseif {[$inst findITerm CLK] ne "NULL" && $inst ni $::ready_registers} {
    lappend ::ready_registers $inst
  }
}
set ready_cell [env_var_or_empty READY_GATE_CELL]
set leaf_count 0
foreach gate $::ready_gates {
  if {$ready_cell ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $ready_cell]
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [clock_loads $gate_net] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  set nets [list $gate_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
    }
    if {$net ne $gate_net} {
      odb::dbNet_destroy $net
    }
  }
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}} $registers]
  for {set first 0} {$first < [llength $registers]} {incr first 32} {
    set chunk [lrange $registers $first [expr {$first + 31}]]
    set xs [lmap iterm $chunk {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $chunk {lindex [$iterm getAvgXY] 2}]
    incr leaf_count
    set leaf [odb::dbInst_create $block $::leaf_master "clkbuf_ready_leaf_$leaf_count"]
    $leaf setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "clknet_ready_leaf_$leaf_count"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}
puts "Gates on the p_ready path: [llength $::ready_gates], rebuilt with $leaf_count leaf buffers"
estimate_parasitics -placement

# Wide branches split by location
# Below a clock gate the tree builder can leave one buffer driving many leaf buffers far apart
# (a BUFx8 into 16 leaves over 214 um under u_row_stats.clock_capture, 373 ps of slew at their
# inputs). Such a net's loads are split by location into groups of at most 4, each behind a
# BUFx12f at its centre, before the arrivals are balanced.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_count 0
set clock_nets [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net
}]
foreach net $clock_nets {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]
      || [string match clkbuf_spine_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    list $iterm $x $y
  }]
  set box [$net getTermBBox]
  set limit 4
  if {[llength $loads] < 6 || [$box dx] + [$box dy] < 80000} {
    # A net whose worst load reads over 55 ps of slew here is split in two: in run closure-1 one
    # leaf of 15 registers under u_score_input.g_slice[7] read 66.6 ps here and 66.1 ps at TT
    # after routing, against the limit of 60 ps, and the next worst leaf 52.6 ps. The rule takes
    # the nets between the spine and the leaves too, whose loads are buffers (tree top-cts-12:
    # 26 nets split in all, with 59 buffers).
    set worst 0.0
    foreach point $loads {
      set slew [get_property [get_pins [pin_name [lindex $point 0]]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= 55.0 || [llength $loads] < 2} {
      continue
    }
    set limit [expr {([llength $loads] + 1) / 2}]
  }
  foreach group [split_groups $loads $limit] {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double($count))}]
    incr split_count
    set buffer [odb::dbInst_create $block $split_master "clkbuf_split_$split_count"]
    set output [odb::dbNet_create $block "clknet_split_$split_count"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts [format "Clock net %s split: %d loads over %.0f um" [$net getName] [llength $loads] \
    [expr {([$box dx] + [$box dy]) / 1000.0}]]
}
puts "Split buffers: $split_count"
estimate_parasitics -placement

# Lone registers on long leaves
# A register more than 30 um from the buffer that drives it gets a buffer of its own beside it,
# which keeps the long wire off its clock pin.
set lone 0
foreach group $groups {
  set iterm [lindex $group 0]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set driver [clock_driver [$iterm getNet]]
  lassign [$iterm getAvgXY] - x y
  lassign [$driver getAvgXY] - driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 30000} {
    delay_pin $iterm 1
    incr lone
  }
}
puts "Lone registers given a buffer of their own: $lone"
estimate_parasitics -placement

# The gates on p_ready have their registers aimed READY_BANK_LATE ps after the target, and the
# registers that p_ready feeds directly (the read pointer) READY_REGISTER_LATE ps after
# the target. Their own outputs feed the FIFO's read multiplexer, the occupancy and themselves,
# which have the slack to give (run closure-1: the read pointer's worst path out of it had
# 53.7 ps, into the bank's registers, which are clocked as late).
proc group_target {group} {
  set inst [[lindex $group 0] getInst]
  if {$inst in $::ready_registers} {
    return [expr {$::register_target + $::env(READY_REGISTER_LATE)}]
  }
  if {$inst in $::ready_gates} {
    return [expr {$::register_target + $::env(READY_BANK_LATE)}]
  }
  return $::register_target
}
puts "Registers fed by p_ready: [llength $::ready_registers], aimed at [format %.1f \
  [expr {$::register_target + $::env(READY_REGISTER_LATE)}]] ps"

# Late groups nearer the root
set tolerance 10.0
foreach round {0 1} {
  set lifted 0
  foreach group $groups {
    if {[group_arrival $group] > [group_target $group] + $tolerance} {
      incr lifted [lift_pin [lindex $group 0]]
    }
  }
  estimate_parasitics -placement
  puts "Lift round $round: $lifted groups"
}

# Early groups behind delay buffers
# The first round counts 30 ps a buffer and rounds down, later rounds count the delay measured in
# the round before. A group that overshoots loses a delay buffer again.
set step 30.0
foreach round {0 1 2 3} {
  set removed 0
  set padded {}
  foreach group $groups {
    set iterm [lindex $group 0]
    set before [group_arrival $group]
    set early [expr {[group_target $group] - $before}]
    set driver [clock_driver [$iterm getNet]]
    if {$early < -$tolerance && [string match clkbuf_delay_* [[$driver getInst] getName]]} {
      incr removed [lift_pin $iterm]
    } elseif {$early > $tolerance} {
      set count [expr {$round == 0 ? int($early / $step) : int(round($early / $step))}]
      if {$count > 0} {
        delay_pin $iterm $count
        lappend padded [list $group $count $before]
      }
    }
  }
  estimate_parasitics -placement
  set steps [lmap entry $padded {
    lassign $entry group count before
    expr {([group_arrival $group] - $before) / $count}
  }]
  if {[llength $steps]} {
    set step [expr {min(35.0, max(12.0, [mean $steps]))}]
  }
  puts [format "Delay round %d: %d groups padded, %d delay buffers removed, %.1f ps a buffer" $round \
    [llength $padded] $removed $step]
  if {!$removed && ![llength $padded]} {
    break
  }
}

# Macro clock pins
# Every SRAM, register file and tile clock pin is off the tree since cts_pre.tcl. Each gets a
# buffer of its own on the ungated node that suits its target best, and delay buffers in front
# of that buffer make up the rest. An SRAM's buffer stands beside its pin, counting 2 ps a
# micron for the unbuffered wire from the node. A tile's buffer stands at its node and drives
# the wire, which measured 0.77 ps a micron in top-cts-2.
set ::macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::macro_buffer_delay 25.0
set ::nodes [ungated_nodes clk]
set ::hung {}

proc hang {iterm target at_node} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_cost 0
  foreach node $::nodes {
    lassign $node net node_arrival node_x node_y
    set microns [expr {(abs($node_x - $x) + abs($node_y - $y)) / 1000.0}]
    set wire [expr {0.77 * $microns}]
    set late [expr {$node_arrival + $::macro_buffer_delay + $wire - $target}]
    if {$late > 0} {
      continue
    }
    set cost [expr {-$late + ($at_node ? 0.3 : 2.0) * $microns}]
    if {$best eq "" || $cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tree node early enough for [pin_name $iterm] at [format %.1f $target] ps"
  }
  lassign $best net node_arrival node_x node_y
  set inst_name [string map {\\ {} / _ . _ [ _ ] _} [[$iterm getInst] getName]]
  set name "clkbuf_macro_${inst_name}_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $::macro_master $name]
  if {$at_node} {
    $buffer setLocation $node_x $node_y
  } else {
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  lappend ::hung [list $iterm $target [$buffer findITerm A]]
}

# SRAMs ahead of the registers
# The SRAM inputs need about 50 ps of hold at every corner. Clocking the SRAMs 70 ps (at the slow
# corner) ahead of the registers that launch their inputs meets most of it in the tree rather than
# with delay cells, at the cost of as much setup on the address and write data, which have slack.
set ::sram_lead 70.0
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$master in {fakeram_256x128 fakeregfile_128x64} && $pin in {clk rclk wclk}} {
      hang $iterm [expr {$::register_target - $::sram_lead}] 0
    } elseif {$master eq "smx_tile" && $pin eq "clk"} {
      lappend tile_pins $iterm
    }
  }
}

# Tiles ahead by their own insertion delay
# Each tile's own tree takes the clock tree arcs of the tile's view, so a tile pin aims at the
# registers' median less the middle of those arcs.
set slow_view [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *smx_tile*]
set view [read [open $slow_view]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_max]} {
  error "no clock tree arcs in $slow_view"
}
set ::tile_insertion [expr {($tile_min + $tile_max) / 2.0}]
foreach iterm $tile_pins {
  hang $iterm [expr {$::register_target - $::tile_insertion}] 1
}
if {[llength $::hung] != 28} {
  error "expected 28 macro clock pins off the tree, found [llength $::hung]"
}
estimate_parasitics -placement

# Macro pins onto their targets
# A pin that came late moves its buffer one node nearer the root, and an early one gets delay
# buffers in front of its buffer.
foreach round {0 1 2} {
  foreach entry $::hung {
    lassign $entry iterm target input
    set early [expr {$target - [arrival $iterm]}]
    if {$early < -8.0} {
      lift_pin $input
    } elseif {$early > $step / 2} {
      delay_pin $input [expr {int(round($early / $step))}]
    }
  }
  estimate_parasitics -placement
}
foreach entry $::hung {
  lassign $entry iterm target
  puts [format "%s at %.1f ps, target %.1f ps" [pin_name $iterm] [arrival $iterm] $target]
}

# Port registers about the mean
# The port skew limit holds every register on a port path within 55.5 ps of the mean of all the
# clock's registers (flow/common/clock_report.tcl reads it the same way). The balance above aims
# at the median and the bank on p_ready READY_BANK_LATE ps after it. In run closure-4 the mean
# at the tree lay 15 ps under the median (540.4 against 555.7 ps), so the bank's gates, aimed 40
# ps after the median, stood about 55 ps after the mean by construction, and the delay rounds had
# not settled (u_gate_meta behind 7 delay buffers): port skew read 59.8 ps at the tree and 67.2
# ps routed at SS, at u_p_output.p_row[0]_reg, and p_ready's hold into that gate's enable was
# 1.6 ps short at FF. Here a group whose latest port register lies more than PORT_SKEW_AIM ps
# after the mean loses one delay buffer a round, and a group whose earliest lies as far before it
# gains one where its latest stays inside the aim. Port registers are found as in the clock
# report, on enabled arcs, the scan chains' first and last flops included, but not from scan_en
# and scan_mode, which reach every flop while flow.sdc leaves scan_en free. Until 3ab8e7b the
# scan ports were all left out, so the round missed the chains' ends: in run closure-8 it read
# 33.9 ps at SS while the tree's report read 41.2 ps at u_row_stats.capture_sums[175]_reg.
set port_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk reg_clk scan_en scan_mode}} continue
  set port
}]
set port_outputs [all_outputs]
set ::port_insts {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] \
               [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set ::port_insts [[$iterm getInst] getName] 1
  }
}
proc port_times {group} {
  set times {}
  foreach register [lindex $group 1] {
    if {[dict exists $::port_insts [[$register getInst] getName]]} {
      lappend times [arrival $register]
    }
  }
  return $times
}
proc port_skew {groups} {
  set all [concat {*}[lmap group $groups {lmap register [lindex $group 1] {arrival $register}}]]
  set register_mean [mean $all]
  set skew 0.0
  set worst "-"
  foreach group $groups {
    foreach time [port_times $group] {
      if {abs($time - $register_mean) > $skew} {
        set skew [expr {abs($time - $register_mean)}]
        set worst [pin_name [lindex $group 0]]
      }
    }
  }
  return [list $register_mean $skew $worst]
}
set port_groups [lmap group $groups {
  if {![llength [port_times $group]]} continue
  set group
}]
set port_aim $::env(PORT_SKEW_AIM)
lassign [port_skew $groups] register_mean skew worst
puts [format "Port registers %d in %d groups; mean %.1f ps, port skew %.1f ps at %s" \
  [dict size $::port_insts] [llength $port_groups] $register_mean $skew $worst]
foreach round {0 1 2 3} {
  set removed 0
  set padded 0
  set stuck 0
  foreach group $port_groups {
    set times [port_times $group]
    set late [expr {[tcl::mathfunc::max {*}$times] - $register_mean}]
    set early [expr {$register_mean - [tcl::mathfunc::min {*}$times]}]
    set iterm [lindex $group 0]
    set driver [clock_driver [$iterm getNet]]
    if {$late > $port_aim} {
      if {$driver ne "NULL" && [string match clkbuf_delay_* [[$driver getInst] getName]]
          && [lift_pin $iterm]} {
        incr removed
      } else {
        incr stuck
      }
    } elseif {$early > $port_aim && $late + $step < $port_aim} {
      delay_pin $iterm 1
      incr padded
    }
  }
  estimate_parasitics -placement
  lassign [port_skew $groups] register_mean skew worst
  puts [format "Port round %d: %d delay buffers removed, %d groups padded, %d late groups with no\
    delay buffer; mean %.1f ps, port skew %.1f ps at %s" $round $removed $padded $stuck \
    $register_mean $skew $worst]
  if {!$removed && !$padded} {
    break
  }
}

# Gates on the p_ready path
# The balance above aims each gate's registers at READY_BANK_LATE ps after the target, so that the
# gate is clocked as much later. Their outputs are the P pins, which had 28.5 ps left at worst in
# run closure-1 with the bank 117 ps after the mean arrival.
foreach gate $::ready_gates {
  set clock_pin [$gate findITerm CLK]
  set registers [lmap iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  puts [format "%s at %.1f ps, its %d registers at %.1f ps, target %.1f ps" [pin_name $clock_pin] \
    [arrival $clock_pin] [llength $registers] [mean [lmap iterm $registers {arrival $iterm}]] \
    [expr {$::register_target + $::env(READY_BANK_LATE)}]]
}
foreach inst $::ready_registers {
  set clock_pin [$inst findITerm CLK]
  puts [format "%s at %.1f ps, target %.1f ps" [pin_name $clock_pin] [arrival $clock_pin] \
    [expr {$::register_target + $::env(READY_REGISTER_LATE)}]]
}

# Enables of the gates on p_ready
# The bank's gates sit with their slices along the west edge, up to 150 um from p_ready. In run
# closure-2's first global routing the buffer that drove their enables reached bank gates 0, 3, 4
# and 7 over such wires, with 52 ps on the wire, 157 ps of slew at the gate and 59.7 ps of setup
# on the ICG. A gate further than READY_ENABLE_REACH um from its enable's driver gets a repeater
# of its own halfway along, which halves the wire's delay and sharpens the slew at the gate. In
# run closure-2 the timing repair after global routing took the repeater of g_bank[0] out again.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set repeaters 0
foreach gate $::ready_gates {
  set enable [$gate findITerm ENA]
  set net [$enable getNet]
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$enable getAvgXY] - gate_x gate_y
  set reach [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / 1000.0}]
  if {$reach <= $::env(READY_ENABLE_REACH)} {
    continue
  }
  incr repeaters
  set buffer [odb::dbInst_create $block $repeater_master "ready_enable_repeater_$repeaters"]
  set output [odb::dbNet_create $block "ready_enable_$repeaters"]
  $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $enable disconnect
  $enable connect $output
  puts [format "%s: enable %.0f um from its driver %s, repeater halfway" [pin_name $enable] $reach \
    [pin_name $driver]]
}
puts "Repeaters on the p_ready gates' enables: $repeaters"
estimate_parasitics -placement
