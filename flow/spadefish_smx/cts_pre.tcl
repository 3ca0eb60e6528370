# Before the clock tree

# Clock wires as in the tile
source $::env(TOP_FLOW_DIR)/../common/cts_wire.tcl

# Macro clock pins off the tree
# The tree builder would put the SRAMs, the tiles and the clock gates on one macro tree, which
# clocked the SRAMs well before the registers around them and spread the registers over 350 ps.
# We take the SRAM and tile clock pins off now, build the tree for the registers and clock
# gates alone, and hang the macros on it afterwards.
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
