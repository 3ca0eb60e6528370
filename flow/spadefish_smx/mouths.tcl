# Channel mouths, ahead of the tap cells
# The read multiplexers and the SRAM input buffers gather at both ends of each pair's channel,
# where every wire into the channel has to pass, so the rows stop 4 um short of each mouth.
# We cut the rows rather than add placement blockages, since the global placer counts every
# blockage against the max unit's region and then diverges.
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Removes the sites of every row that overlap a box (DBU)
proc cut_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $width
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
    set right [expr {($end - $right_x) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right $width
    }
  }
}

set mouth 4.0
lassign [dict get $geometry sram_size] - sram_height
set pair_channel [dict get $geometry pair_channel]
foreach channel_x [dict get $geometry pair_channels] {
  for {set band 0} {$band < 4} {incr band} {
    set band_y [lindex [dict get $geometry srams $band 0] 1]
    foreach {low high} [list [expr {$band_y - $mouth}] $band_y \
                             [expr {$band_y + $sram_height}] [expr {$band_y + $sram_height + $mouth}]] {
      cut_box [expr {round($channel_x * $units)}] [expr {round($low * $units)}] \
        [expr {round(($channel_x + $pair_channel) * $units)}] [expr {round($high * $units)}]
    }
  }
}
