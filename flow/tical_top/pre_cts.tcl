set block [ord::get_db_block]

# The platform estimates clock wires at the M2 and M3 resistance, while the tree is routed on M5.
set_wire_rc -clock -layer M5

# The tree builder gives every macro clock pin a tree of its own, two buffers deep, ahead of the
# register tree. The SRAM and partition clock pins leave the net for the build and join their
# column's tap afterwards, where post_cts.tcl balances them against the local trees.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  [$inst findITerm clk] disconnect
  lappend ::sram_clocks [$inst getName]
}
puts "cts: [llength $::sram_clocks] SRAM clock pins held off the tree"

# The root muxes stay beside their pins at the strip's west end. Left free, the tree builder moves
# the cal_clk mux to the middle of the strip and the port net is buffered 350 um after it.
foreach inst [$block getInsts] {
  if {[regexp {^u_(cal|ring)_clock_mux/} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# cal_clk trunk
# The strip is 760 um long and 45 um deep, which the tree builder covers with nine levels and about
# 200 ps of skew. A buffered line runs from the mux to the middle of the strip, and an H-tree from
# there reaches one tap in each lane's column. The builder then makes a local tree under each tap.
# Every trunk segment is about 95 um, and the trunk runs along the bottom of the strip, below the SRAMs.
proc clock_buffer {block name x y input} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {1.08 + round(($y - 1.08) / 0.27) * 0.27}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set root_net [$block findNet cal_clk_root]
set first_lane [[$block findInst u_lane_0] getBBox]
set lane_x0 [ord::dbu_to_microns [$first_lane xMin]]
set lane_width [ord::dbu_to_microns [$first_lane getDX]]
set lane_pitch [expr {[ord::dbu_to_microns [[[$block findInst u_lane_1] getBBox] xMin]] - $lane_x0}]
set channel [expr {$lane_pitch - $lane_width}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set trunk_y [expr {[ord::dbu_to_microns [$first_lane yMax]] + 3.0}]
set column_x {}
for {set k 0} {$k < 8} {incr k} {
  lappend column_x [expr {$lane_x0 + $k * $lane_pitch + $lane_width / 2}]
}

# sinks by lane column; the top registers apart
set ::cal_clk_register_sinks {}
set retime_sinks {}
set lanes {}
set columns {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^u_lane_([0-7])$} [$inst getName] -> k]} {
    dict set lanes $k $iterm
    continue
  }
  if {[string match u_top_regs/* [$inst getName]]} {
    lappend ::cal_clk_register_sinks $iterm
    continue
  }
  if {[regexp {^scan_top_[0-7]_retime$} [$inst getName]]} {
    lappend retime_sinks $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set k [expr {int(([ord::dbu_to_microns $x] - $lane_x0 + $channel / 2) / $lane_pitch)}]
  set k [expr {min(max($k, 0), 7)}]
  dict lappend columns $k $iterm
}

# line from the mux to the middle of the strip
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
  }
}
set middle [expr {$die_width / 2}]
set steps [expr {max(1, int(ceil(($middle - $mux_x) / 95.0)))}]
set net $root_net
for {set i 1} {$i < $steps} {incr i} {
  set net [clock_buffer $block cal_clk_line_$i [expr {$mux_x + $i * ($middle - $mux_x) / $steps}] $trunk_y $net]
}
set centre [clock_buffer $block cal_clk_centre $middle $trunk_y $net]

# H-tree: centre, halves at a quarter of the strip with a repeater half way, pairs, taps
set pair_nets {}
set half_nets {}
foreach half {0 1} {
  set half_x [expr {([lindex $column_x [expr {4 * $half}]] + [lindex $column_x [expr {4 * $half + 3}]]) / 2}]
  set repeater [clock_buffer $block cal_clk_half_${half}_line [expr {($middle + $half_x) / 2}] $trunk_y $centre]
  set half_net [clock_buffer $block cal_clk_half_$half $half_x $trunk_y $repeater]
  lappend half_nets $half_net
  foreach pair {0 1} {
    set k [expr {4 * $half + 2 * $pair}]
    set pair_x [expr {([lindex $column_x $k] + [lindex $column_x [expr {$k + 1}]]) / 2}]
    lappend pair_nets [clock_buffer $block cal_clk_pair_[expr {2 * $half + $pair}] $pair_x $trunk_y $half_net]
  }
}

# Each tap sits at the centre of its column's flops.
set ::cal_clk_taps {}
set ::lane_clocks {}
for {set k 0} {$k < 8} {incr k} {
  set pair_net [lindex $pair_nets [expr {$k / 2}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [dict get $columns $k] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set count [llength [dict get $columns $k]]
  set tap [clock_buffer $block cal_clk_tap_$k [expr {$sum_x / $count}] [expr {$sum_y / $count}] $pair_net]
  foreach iterm [dict get $columns $k] {
    $iterm disconnect
    $iterm connect $tap
  }
  [dict get $lanes $k] disconnect
  lappend ::lane_clocks u_lane_$k
  dict set ::cal_clk_taps $k [$tap getName]
  puts [format "cts: cal_clk tap %d at (%.1f, %.1f) for %d flops and latches" \
    $k [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
puts "cts: [llength $::lane_clocks] partition cal_clk pins held off the tree"

# The top registers broadcast their settings to all eight lane controllers. On their column's tap,
# under a local tree for about 500 sinks, they were the latest cal_clk sinks of the top (600.6 ps at
# SS in top run 6), and the broadcast paths missed setup by up to 37 ps at global routing. They get a
# tap of their own on the same pair net, which post_cts.tcl holds ahead of the columns.
set count [llength $::cal_clk_register_sinks]
if {$count == 0} {
  error "cts: no u_top_regs register on cal_clk_root"
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $::cal_clk_register_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set regs_x [expr {$sum_x / $count}]
set regs_y [expr {$sum_y / $count}]
set k [expr {int(($regs_x - $lane_x0 + $channel / 2) / $lane_pitch)}]
set k [expr {min(max($k, 0), 7)}]
set tap [clock_buffer $block cal_clk_tap_regs $regs_x $regs_y [lindex $pair_nets [expr {$k / 2}]]]
foreach iterm $::cal_clk_register_sinks {
  $iterm disconnect
  $iterm connect $tap
}
puts [format "cts: cal_clk tap regs at (%.1f, %.1f) for %d u_top_regs flops, on pair %d" $regs_x $regs_y $count [expr {$k / 2}]]

# The scan-out retiming flops stand beside their ports on the east edge, up to 170 um south of the
# strip. In lane 7's column they had pulled its tap into the channel and made that column's tree
# 70 ps later than the others. They get a tap of their own, fed from the east half of the trunk one
# level ahead of the column taps, since their tree is 180 um longer.
set count [llength $retime_sinks]
if {$count != 8} {
  error "cts: $count scan-out retiming flops on cal_clk_root, 8 expected"
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $retime_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set tap [clock_buffer $block cal_clk_tap_retime [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $half_nets 1]]
foreach iterm $retime_sinks {
  $iterm disconnect
  $iterm connect $tap
}
puts [format "cts: cal_clk tap retime at (%.1f, %.1f) for %d scan-out retiming flops" \
  [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
