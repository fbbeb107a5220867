source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# Each lane port sits on the die edge straight across from the partition pin that it feeds, so the
# adc word keeps its sub-ADC order under the lane and its corrected word and decisions run straight
# north through the lane's column. M5 on the north and south edges, M4 on the west and east edges.
proc pin_centre {master name} {
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_across {name layer x y} {
  set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.192 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

for {set lane 0} {$lane < 8} {incr lane} {
  set lane_x [expr {$lane_x0 + $lane * $lane_pitch}]
  foreach iterm [[$block findInst u_lane_$lane] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(adc_data|corr_data|dec_data|rx_clk|rx_hclk|rx_rst_n|cdr_lock)} $name]} {
      continue
    }
    lassign [pin_centre $lane_master $name] x y
    set edge_y [expr {$y < $lane_height / 2 ? 0 : $die_height}]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_across [$bterm getName] M5 [expr {$lane_x + $x}] $edge_y
    }
  }
}

# scan chains enter across from lane 0's scan inputs and leave across from lane 7's scan outputs
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [pin_centre $lane_master "scan_in\[$chain\]"] x y
  place_across "scan_in\[$chain\]" M4 0 [expr {$lane_y + $y}]
  lassign [pin_centre $lane_master "scan_out\[$chain\]"] x y
  place_across "scan_out\[$chain\]" M4 $die_width [expr {$lane_y + $y}]
}

# ring out across from lane 7's ring outputs
foreach name {ring_out_frame ring_out_data[0] ring_out_data[1] ring_out_data[2] ring_out_data[3] ring_out_data[4] ring_out_data[5] ring_out_data[6] ring_out_data[7]} {
  lassign [pin_centre $lane_master $name] x y
  place_across $name M4 $die_width [expr {$lane_y + $y}]
}

# clock roots, resets, test controls and the ring input at the strip's west end, one pin every 4 M4 tracks
set y [expr {round(($strip_y + $controller_rows * $row / 2) / $grid) * $grid + 0.012}]
foreach name {cal_clk cal_rst_n ring_clk ring_rst_n scan_clk scan_en test_mode ring_in_frame ring_in_data[0] ring_in_data[1] ring_in_data[2] ring_in_data[3] ring_in_data[4] ring_in_data[5] ring_in_data[6] ring_in_data[7]} {
  place_across $name M4 0 $y
  set y [expr {$y + 4 * $grid}]
}
