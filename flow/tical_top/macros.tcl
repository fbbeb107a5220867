source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# partitions, lane order west to east, all R0 so that one abstract serves every copy
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_x [expr {$lane_x0 + $lane * $lane_pitch}]
  place_macro -macro_name u_lane_$lane -location [list $lane_x $lane_y] -orientation R0 -exact
}

# One SRAM per lane controller in that lane's column. Its pins are all on its left edge, so R0 turns
# them west to the controller, which sits between them and the sum crossing pins at the west end of
# the partition's north edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  regexp {u_lane_ctl_([0-7])} [$inst getName] -> lane
  set sram_x [expr {$lane_x0 + $lane * $lane_pitch + $sram_dx}]
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
