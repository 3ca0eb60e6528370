# After the clock tree

set block [ord::get_db_block]

# Ungated nodes of the tree
# A node is a net that a tree buffer drives; it is ungated when the buffers above it lead back
# to the clk port without a clock gate.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc reaches_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Clock arrivals on the built tree, at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set ::nodes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![reaches_port $net clk]} {
    continue
  }
  set driver_name "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  lappend ::nodes [list $net [arrival $driver_name] {*}[[$driver getInst] getLocation]]
}
puts "Ungated nodes of the clk tree: [llength $::nodes]"
if {[llength $::nodes] == 0} {
  error "no ungated node of the clk tree found for the macro clock pins"
}

set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# Macro pin onto a tree node through a buffer of its own
# An SRAM clock pin loads 25 fF, which on a leaf of the tree slowed the leaf's other sinks and
# spread the registers' arrivals, so each macro pin gets a buffer. An SRAM's buffer stands beside
# its pin, and its node is the one whose arrival comes nearest the target less the buffer's delay,
# counting 2 ps a micron of the unbuffered wire to the buffer, so that the buffer stays near its
# node. A tile pin can lie over 100 um from every node whose arrival suits it: with the buffer at
# the pin, that wire hung unbuffered on the node and the tiles came 100 to 200 ps later than
# aimed (top-cts-1). A tile's buffer therefore stands at its node and drives the wire, counted at
# 0.3 ps a micron (BUFx8 into M5), with another 0.3 ps a micron of cost for the wire's length.
set ::macro_buffer_delay 25.0
set ::macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc hang {pin_entries target at_node} {
  global nodes
  set block [ord::get_db_block]
  foreach entry $pin_entries {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost 0
    foreach node $::nodes {
      lassign $node net node_arrival node_x node_y
      set microns [expr {(abs($node_x - $x) + abs($node_y - $y)) / 1000.0}]
      if {$at_node} {
        set cost [expr {abs($node_arrival + $::macro_buffer_delay + 0.3 * $microns - $target) \
          + 0.3 * $microns}]
      } else {
        set cost [expr {abs($node_arrival + $::macro_buffer_delay - $target) + 2.0 * $microns}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $node
        set best_cost $cost
      }
    }
    lassign $best net node_arrival node_x node_y

    set name "clkbuf_macro_[string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]_$pin_name"
    set buffer [odb::dbInst_create $block $::macro_buffer_master $name]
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
    puts [format "%s/%s by %s on %s, arrival %.1f ps, target %.1f ps, %.1f um away" $inst_name $pin_name \
      $name [$net getName] $node_arrival $target [expr {(abs($node_x - $x) + abs($node_y - $y)) / 1000.0}]]
  }
}

# SRAM clock pins with the registers
# An SRAM is a sink like the registers around it, so its pins aim at the registers' median.
hang $::sram_clock_pins $median 0

# Tile clock pins ahead of the registers
# Each tile's own tree takes the clock tree arc of the tile's view (149 to 218 ps at the slow
# corner), so a tile pin aims at the registers' median less that delay.
set slow_view [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *smx_tile*]
set view [read [open $slow_view]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_max]} {
  error "no clock tree arcs in $slow_view"
}
set target [expr {$median - ($tile_min + $tile_max) / 2.0}]
puts [format "Register clock arrivals %.1f to %.1f ps, median %.1f; tile insertion %.1f to %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $median $tile_min $tile_max]
hang $::tile_clock_pins $target 1

# The output bank's clock gates later
# p_ready arrives 720 ps after the mean arrival and reaches only the enables of the output bank's
# clock gates. The tree clocks each gate ahead of the registers by the depth of its own subtree
# (369 ps against a mean of 527 ps at SS in run signoff-1), which took 158 ps from that path and
# left it 56 ps short. Each of these gates therefore gets a chain of clock buffers in front of its
# clock pin until it is clocked no earlier than 40 ps ahead of the registers' median. The bank's
# registers come later by as much, which their outputs, budgeted 720 ps from the same mean
# arrival, can afford. On the placement of signoff-1 this gained 55 ps on p_ready at the tree,
# with 104 more hold buffers (top-cts-5 against top-cts-6).
set ::bank_gate_lead 40.0
set ::bank_gate_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set bank_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_p_output\.g_bank\[[0-9]+\]\.u_gate\.u_icg$} $name]
      || $name in {u_p_output.u_gate_valid.u_icg u_p_output.u_gate_meta.u_icg}} {
    lappend bank_gates $inst
  }
}
if {[llength $bank_gates] != 10} {
  error "expected 10 clock gates of the output bank, found [llength $bank_gates]"
}
set ::bank_buffer_count 0
foreach gate $bank_gates {
  set name [$gate getName]
  set count 0
  while {[arrival $name/CLK] < $median - $::bank_gate_lead && $count < 12} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $::bank_gate_buffer "clkbuf_bank_[incr ::bank_buffer_count]"]
    set new_net [odb::dbNet_create $block "clknet_bank_$::bank_buffer_count"]
    $new_net setSigType CLOCK
    lassign [$clock_pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $clock_pin connect $new_net
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s/CLK behind %d buffers, arrival %.1f ps, median %.1f ps" $name $count [arrival $name/CLK] $median]
}

# Buffers into rows and onto the supplies
detailed_placement
global_connect

# Timing repair against the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree stands. The SRAM inputs need about 50 ps of hold at every corner, more than plain
# buffers give at a reasonable count, so the hold delay cells, which the platform bars, are
# freed for this repair, and the buffer count may reach half the instance count.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 50

detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
