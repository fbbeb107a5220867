# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rx_hclk delayed to rx_clk
# The half-rate tree has a fortieth of the word clock's sinks and comes out about 70 ps earlier at
# SS. Buffers of about 30 ps each go in at its root until its mean insertion is within 15 ps of
# rx_clk, which keeps both clocks inside the plan's 80 ps window and spares hold buffers on the
# decision crossing.
proc mean_insertion {clock corner} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {1e12 * $sum / $count}]
}

set root [[ord::get_db_block] findNet half_clock]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
  }
}
for {set stage 0} {$stage < 8} {incr stage} {
  set gap [expr {[mean_insertion rx_clk slow] - [mean_insertion rx_hclk slow]}]
  puts [format "clock balance: rx_hclk %.1f ps ahead of rx_clk at SS after %d delay buffers" $gap $stage]
  if {$gap < 15.0} {
    break
  }
  insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name half_clock_delay_$stage -net_name half_clock_delay_$stage \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
}

report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
