set block [ord::get_db_block]

# Each SRAM clock pin joins its column's cal_clk tap, ahead of the local tree, so the SRAM is clocked
# before the flops that write it. Its inputs need 50 ps of hold, which would otherwise take several
# buffers on each of its 73 inputs, and its registered inputs have most of the cycle to spare.
foreach name $::sram_clocks {
  regexp {^u_lane_ctl_([0-7])/} $name -> k
  set tap [[[$block findInst [dict get $::cal_clk_taps $k]] findITerm Y] getNet]
  [[$block findInst $name] findITerm clk] connect $tap
  puts "cts: $name clocked from [$tap getName]"
}

source [file join [file dirname [info script]] net_names.tcl]

# Port budgets count from the clock arrival at the registers, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair stops after a bounded effort, since global routing repairs it again with better
# parasitics. Hold is repaired in full.
repair_timing_helper -setup -max_iterations 30
repair_timing_helper -hold
detailed_placement
check_placement -verbose
