set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# M5 tracks on the north and south edges, M4 tracks on the west and east edges
set pitch 0.048
set offset 0.012

# The calibration interface takes the west end of the north edge at every other track, and the test and
# ring controls the east end.
set west_names {cal_clk cal_rst_n sum_valid sum_ready}
for {set bit 0} {$bit < 61} {incr bit} {
  lappend west_names "sum_data\[$bit\]"
}
lappend west_names coef_valid coef_ready
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west_names "coef_data\[$bit\]"
}
lappend west_names lock_cal
set east_names {ring_clk ring_rst_n scan_clk scan_en test_mode}
set tracks [expr {int($width / $pitch)}]
set west_tracks [expr {2 * [llength $west_names] + 20}]
set east_tracks [expr {2 * [llength $east_names] + 20}]

# Sub-ADC columns have one x pitch on both edges, so sample i enters under the FIR column that sends
# its corrected sample out above it. A gap at the centre of the row takes the rx clocks and reset.
# A column holds 14 pins at every other track.
set gap_tracks 10
set column_tracks [expr {min(31, ($tracks - 2 * $west_tracks - $gap_tracks) / 32)}]
if {$column_tracks < 28} {
  set column_tracks [expr {($tracks - $west_tracks - $east_tracks - $gap_tracks) / 32}]
}
if {$column_tracks < 28} {
  error "pins: the north edge has $tracks tracks, too few for its pins"
}
set row_tracks [expr {32 * $column_tracks + $gap_tracks}]
set first_track [expr {max($west_tracks, ($tracks - $row_tracks) / 2)}]
set pins {}

# south edge: adc word in sub-ADC order
for {set sub_adc 0} {$sub_adc < 32} {incr sub_adc} {
  set track [expr {$first_track + $sub_adc * $column_tracks + ($sub_adc >= 16 ? $gap_tracks : 0)}]
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend pins "adc_data\[[expr {7 * $sub_adc + $bit}]\]" M5 [expr {$offset + ($track + 2 * $bit) * $pitch}] 0
  }
}

# south edge centre: rx clocks, reset and lock
set track [expr {$first_track + 16 * $column_tracks + 1}]
foreach name {rx_clk rx_hclk rx_rst_n cdr_lock} {
  lappend pins $name M5 [expr {$offset + $track * $pitch}] 0
  incr track 2
}

# north edge: corrected word and both decision words, interleaved per sub-ADC
for {set sub_adc 0} {$sub_adc < 32} {incr sub_adc} {
  set track [expr {$first_track + $sub_adc * $column_tracks + ($sub_adc >= 16 ? $gap_tracks : 0)}]
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "corr_data\[[expr {8 * $sub_adc + $bit}]\]"
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names "dec_data\[[expr {3 * $sub_adc + $bit}]\]" "dec_data\[[expr {96 + 3 * $sub_adc + $bit}]\]"
  }
  foreach name $names {
    lappend pins $name M5 [expr {$offset + $track * $pitch}] $height
    incr track 2
  }
}

# north edge ends: calibration interface west, ring and test controls east
set track [expr {$first_track - 2 * [llength $west_names] - 10}]
foreach name $west_names {
  lappend pins $name M5 [expr {$offset + $track * $pitch}] $height
  incr track 2
}
set track [expr {$first_track + $row_tracks + 10}]
foreach name $east_names {
  lappend pins $name M5 [expr {$offset + $track * $pitch}] $height
  incr track 2
}

# west and east edges: the ring in the upper quarter, in on the west and out on the east
set track [expr {round(0.75 * $height / $pitch) - 16}]
foreach name {ring_in_frame ring_in_data[0] ring_in_data[1] ring_in_data[2] ring_in_data[3] ring_in_data[4] ring_in_data[5] ring_in_data[6] ring_in_data[7]} {
  lappend pins $name M4 0 [expr {$offset + $track * $pitch}]
  lappend pins [string map {_in_ _out_} $name] M4 $width [expr {$offset + $track * $pitch}]
  incr track 4
}

# west and east edges: scan chain k at the middle of the k-th eighth of the height
for {set chain 0} {$chain < 8} {incr chain} {
  set track [expr {round(($chain + 0.5) / 8.0 * $height / $pitch)}]
  lappend pins "scan_in\[$chain\]" M4 0 [expr {$offset + $track * $pitch}]
  lappend pins "scan_out\[$chain\]" M4 $width [expr {$offset + $track * $pitch}]
}

foreach {name layer x y} $pins {
  set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.192 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
