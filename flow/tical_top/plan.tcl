set db [ord::get_db]
set lane_master [$db findMaster tical_lane]
set sram_master [$db findMaster fakeram7_128x64]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Partition and SRAM origins stay on the M4 and M5 track pitch, so their edge pins land on top tracks.
set grid 0.048
set row 0.27
set margin 1.08
set halo $::env(MACRO_ROWS_HALO_Y)

# partitions in a row at their width plus an 8 um channel, with a channel at each end of the row
set channel 8.0
set lane_pitch [expr {ceil(($lane_width + $channel) / $grid) * $grid}]
set lane_x0 [expr {ceil($channel / $grid) * $grid}]

# south band of rows for the adc word and lane clock port buffers, below the partitions
set south_rows 15
set lane_y [expr {ceil(($margin + $south_rows * $row + $halo) / $grid) * $grid}]

# north strip: rows for the lane controllers around their SRAMs, then a band for the north port buffers
set lane_rows [expr {int(ceil(($lane_y + $lane_height + $halo - $margin) / $row))}]
set strip_y [expr {$margin + $lane_rows * $row}]
set controller_rows 165
set north_rows 15
set die_width [expr {2 * $lane_x0 + 7 * $lane_pitch + $lane_width}]
set die_height [expr {$strip_y + ($controller_rows + $north_rows) * $row + $margin}]

# each SRAM in its lane's column, pins west to the controller, centred in the controller rows
set sram_dx [expr {round($lane_width / 2 / $grid) * $grid}]
set sram_y [expr {round(($strip_y + ($controller_rows * $row - $sram_height) / 2) / $grid) * $grid}]
