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

# scan-out retiming flops
# Each lane chain ends on a lockup latch, which opens on scan_clk's falling edge, so lane 7's scan_out
# changes about 5.5 ns into the 10 ns shift cycle, after the 5 ns that the tester's output budget
# leaves. A rising-edge scan flop on each chain's last hop, clocked from the cal_clk root (scan_clk in
# shift), gives scan_out[k] a full cycle. It goes between the lane pin and the port buffer. Its D is
# tied high, so that with scan_en low it holds scan_out at 0, as the RTL's lane ties it; with scan_en
# high it takes lane 7's scan_out on SI.

# the net behind an output port's buffers
proc scan_port_source {port} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc scan_retime_flops {block} {
  set db [ord::get_db]
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
  set tie_master [$db findMaster TIEHIx1_ASAP7_75t_L]
  if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
    error "scan: SDFHx1_ASAP7_75t_L or TIEHIx1_ASAP7_75t_L not found"
  }
  set clock [$block findNet cal_clk_root]
  set enable [[$block findBTerm scan_en] getNet]
  set last_lane [$block findInst u_lane_7]
  if {$clock eq "NULL" || $enable eq "NULL" || $last_lane eq "NULL"} {
    error "scan: cal_clk_root, the scan_en net or u_lane_7 not found"
  }
  for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set lane_output [$last_lane findITerm "scan_out\[$k\]"]
    set port_net [scan_port_source $port]
    if {$port_net eq "NULL" || [$lane_output getNet] ne $port_net} {
      error "scan: scan_out\[$k\] is not driven by u_lane_7/scan_out\[$k\]"
    }
    set box [$port getBBox]
    set x [expr {[$box xMin] - [ord::microns_to_dbu 6.0]}]
    set y [$box yMin]

    set tie [odb::dbInst_create $block $tie_master "scan_top_${k}_retime_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block "scan_top_${k}_retime_high"]
    [$tie findITerm H] connect $high

    set flop [odb::dbInst_create $block $flop_master "scan_top_${k}_retime"]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    set hop [odb::dbNet_create $block "scan_top_${k}_retime_in"]
    $lane_output disconnect
    $lane_output connect $hop
    [$flop findITerm SI] connect $hop
    [$flop findITerm D] connect $high
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $port_net
  }
  puts "scan: 8 retiming flops between u_lane_7/scan_out and scan_out"
}
scan_retime_flops $block
global_connect
