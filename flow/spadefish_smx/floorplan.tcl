# Die and core from the tile's size
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
lassign [dict get $geometry die] - - width height
lassign [dict get $geometry tile_size] tile_width tile_height
utl::info FLW 710 [format "Die %.3f x %.3f um from a tile of %.3f x %.3f um, west strip %.2f um" \
  $width $height $tile_width $tile_height [dict get $geometry strip]]
