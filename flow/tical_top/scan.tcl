# scan chains
# The RTL wires scan_in straight to lane 0. Each lane 0 scan input moves to a net of its own, which
# the end latch of the top's segment then drives, and the port side stays the head of the chain.
source [file join [file dirname [info script]] .. scan_chains.tcl]

set block [ord::get_db_block]
set lane [$block findInst u_lane_0]
set heads {}
set tails {}
for {set k 0} {$k < 8} {incr k} {
  set lane_input [$lane findITerm "scan_in\[$k\]"]
  set head [$lane_input getNet]
  if {$head eq "NULL"} {
    error "scan: u_lane_0/scan_in\[$k\] is not connected"
  }
  $lane_input disconnect
  set tail [odb::dbNet_create $block "scan_top_${k}_out"]
  $lane_input connect $tail
  lappend heads $head
  lappend tails $tail
}
stitch_scan_chains $heads $tails scan_top_
