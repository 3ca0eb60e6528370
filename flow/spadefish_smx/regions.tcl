# Placement region of the max unit
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Max unit in the channel between the tile columns, at mid-height
# The region's edges lie on the site and row grid, since the detailed placer fails a cell of the
# group that straddles one.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
proc on_grid {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}
lassign [dict get $geometry channel] channel_west channel_east
set middle [dict get $geometry middle]
set region [odb::dbRegion_create $block max_unit]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [on_grid [expr {round($channel_west * $units)}] [$core xMin] $site_width] \
  [on_grid [expr {round(($middle - 20) * $units)}] [$core yMin] $row_height] \
  [on_grid [expr {round($channel_east * $units)}] [$core xMin] $site_width] \
  [on_grid [expr {round(($middle + 20) * $units)}] [$core yMin] $row_height]
set group [odb::dbGroup_create $region max_unit]

# Synthesis flattens the max unit, so its registers and clock gates carry its name and its
# gates follow them
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_max_unit.*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 740 "No max unit cells for its region"
}
utl::info FLW 741 "Max unit region holds $members cells"
