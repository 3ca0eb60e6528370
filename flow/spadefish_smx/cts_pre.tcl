# Before the clock tree

# Clock wires as in the tile
source $::env(TOP_FLOW_DIR)/../common/cts_wire.tcl

set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would put the SRAMs, the tiles and the clock gates on one macro tree, which
# clocked the SRAMs well before the registers around them and spread the registers over 350 ps.
# We take the SRAM and tile clock pins off now and hang each on a buffer of its own after the
# tree is built (clock_tree.tcl).
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "smx_tile"} {
    set iterm [$inst findITerm clk]
    lappend ::tile_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
    continue
  }
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock pins taken off the tree: [llength $::sram_clock_pins] of SRAMs, [llength $::tile_clock_pins] of tiles"
if {[llength $::sram_clock_pins] != 20} {
  error "expected 20 SRAM clock pins (16 clk, 2 rclk, 2 wclk), found [llength $::sram_clock_pins]"
}
if {[llength $::tile_clock_pins] != 8} {
  error "expected 8 tile clock pins, found [llength $::tile_clock_pins]"
}

# Spine geometry from the tiles
# The spine runs down the channel between the tile columns, from the clk pin on the north edge,
# and has one tap at the height of each tile row.
set tiles [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "smx_tile"} continue
  set inst
}]
set west_edges [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
if {[llength $west_edges] != 2} {
  error "expected two tile columns, found [llength $west_edges]"
}
set west_column [lmap tile $tiles {
  if {[[$tile getBBox] xMin] != [lindex $west_edges 0]} continue
  set tile
}]
set channel_west [tcl::mathfunc::max {*}[lmap tile $west_column {[$tile getBBox] xMax}]]
set ::spine_x [expr {($channel_west + [lindex $west_edges 1]) / 2}]
set ::tap_heights [lsort -integer [lmap tile $west_column {
  expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2}
}]]
if {[llength $::tap_heights] != 4} {
  error "expected four tile rows, found [llength $::tap_heights]"
}

# Spine buffers
# The root drives a repeated wire to the middle of the die, which splits into two halves and
# then into the four row taps, so that every tap sits at the same wire length from the root.
set ::spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::spine_count 0

proc spine_buffer {x y input_net} {
  global spine_master spine_count
  set block [ord::get_db_block]
  incr spine_count
  set buffer [odb::dbInst_create $block $spine_master "clkbuf_spine_$spine_count"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_spine_$spine_count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $output
}

set clock_net [[$block findBTerm clk] getNet]
set clock_sinks [$clock_net getITerms]
lassign [[[$block findBTerm clk] getBBox] yMin] pin_y
set middle [expr {([lindex $::tap_heights 1] + [lindex $::tap_heights 2]) / 2}]
set trunk [spine_buffer $::spine_x [expr {$pin_y - 4000}] $clock_net]

# Repeaters on the trunk at most 80 um apart
set trunk_length [expr {$pin_y - 4000 - $middle}]
set repeaters [expr {int(ceil($trunk_length / 80000.0)) - 1}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set trunk [spine_buffer $::spine_x [expr {$pin_y - 4000 - $step * $trunk_length / ($repeaters + 1)}] $trunk]
}
set center [spine_buffer $::spine_x $middle $trunk]

set south [spine_buffer $::spine_x [expr {([lindex $::tap_heights 0] + [lindex $::tap_heights 1]) / 2}] $center]
set north [spine_buffer $::spine_x [expr {([lindex $::tap_heights 2] + [lindex $::tap_heights 3]) / 2}] $center]
set ::tap_nets {}
foreach height $::tap_heights half [list $south $south $north $north] {
  lappend ::tap_nets [spine_buffer $::spine_x $height $half]
}

# Sinks onto the nearest tap
set moved 0
foreach iterm $clock_sinks {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  set best 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($y - [lindex $::tap_heights $index]) < abs($y - [lindex $::tap_heights $best])} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $::tap_nets $best]
  incr moved
}
puts "Spine at x [expr {$::spine_x / 1000.0}] um, $::spine_count buffers, $moved sinks moved to the row taps"

# Nets the tree builder works on
# Given a list, the builder keeps our spine as it stands and builds trees below the taps only.
# A gated net gets a tree only if it is listed, so every clock gate's output net is.
set tree_nets [lmap net $::tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]

# The flow's own call takes CTS_ARGS in place of the separate settings, so the buffer list
# and the clustering flags are repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets]]
puts "Tree nets: [llength $tree_nets]"
