# Buffers on scan tail ports
# The flow buffers the ports before the chains are stitched, while a tail port is still
# tied to a constant, so after stitching the chain's last flop drives the pin itself.
# Each such port gets a buffer of its own, which leaves the flop's other loads as they were.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set core [$block getCoreArea]

foreach {clock head tail} $::env(SCAN_CHAINS) {
  set port [$block findBTerm $tail]
  if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  set name [string map {[ _ ] _} $tail]
  set buffer [odb::dbInst_create $block $buffer_master "output_$name"]
  set port_net [odb::dbNet_create $block "${name}_buffered"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Beside the pin, inside the core; detailed placement makes it legal
  lassign [term_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan tail $tail buffered by output_$name"
}

global_connect
