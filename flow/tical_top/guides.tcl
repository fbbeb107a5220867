set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set lane [[$block findInst u_lane_0] getBBox]
set strip [expr {[$core yMin] + int(ceil(double([$lane yMax] - [$core yMin]) / $row_height)) * $row_height}]

# Region edges follow the site grid, so that legalization finds whole sites along them.
proc guide {block name type x0 y0 sites rows site_width row_height pattern} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $sites * $site_width}] [expr {$y0 + $rows * $row_height}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "guides: $name holds [llength [$group getInsts]] cells"
}

# The ring enters on the west edge, so the top ring node is fenced at the strip's west end, in a
# 24 um square above the corner of lane 0 that no other cell enters.
guide $block ring_node EXCLUSIVE [$core xMin] $strip 444 88 $site_width $row_height u_ring_node/*

# The top registers broadcast the update and deadband settings to all eight lane controllers and
# gather their debug rows, so they are kept at the middle of the strip, which halves the longest
# broadcast. Left to the placer they drift west, and the path to lane 7 sets the worst cal_clk slack.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set x0 [expr {[$core xMin] + (($middle - [$core xMin]) / $site_width - 370) * $site_width}]
guide $block top_registers INCLUSIVE $x0 $strip 740 88 $site_width $row_height u_top_regs/*
