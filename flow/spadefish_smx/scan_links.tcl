# After global placement: the common chain stitching, then each tile's chain out to its port
source $::env(TOP_FLOW_DIR)/../common/post_global_place.tcl

# Chain i runs through the top's own segment into u_tile<i>/scan_in, and the tile's scan_out
# takes over scan_out[i] from the constant that the RTL ties to it. The resizer leaves a net that
# a tile drives unbuffered, so a buffer next to the tile's pin takes the long run to the port.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set i 0} {$i < 8} {incr i} {
  set tile_out [scan_term "u_tile$i/scan_out"]
  set net [term_net $tile_out]
  set port [scan_term "scan_out\[$i\]"]
  stitch_tail $port $net

  set buffer [odb::dbInst_create $block $buffer_master tile${i}_scan_out_buffer]
  lassign [$tile_out getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block tile${i}_scan_out]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Chain 8 ends on scan_out[8] itself, which run signoff-1 found driven straight by the chain's
# last flop: the common port buffers give it one beside the pin, as in the tile.
source $::env(TOP_FLOW_DIR)/../common/scan_port_buffers.tcl

# Scan enable fanout as a tree by location
source $::env(TOP_FLOW_DIR)/scan_enable_tree.tcl
