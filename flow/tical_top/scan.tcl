# scan chains
# The RTL runs chain k from scan_in[k] through lanes 0 to 7 to scan_out[k]. Lane 7's scan_out moves
# to a net of its own, which heads the top's segment k, and the segment's end latch drives a
# retiming flop in front of the port.
source [file join [file dirname [info script]] .. scan_chains.tcl]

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

set block [ord::get_db_block]
set last_lane [$block findInst u_lane_7]
if {$last_lane eq "NULL"} {
  error "scan: u_lane_7 not found"
}
set heads {}
set tails {}
set port_nets {}
for {set k 0} {$k < 8} {incr k} {
  set lane_output [$last_lane findITerm "scan_out\[$k\]"]
  set port_net [scan_port_source [$block findBTerm "scan_out\[$k\]"]]
  if {$port_net eq "NULL" || [$lane_output getNet] ne $port_net} {
    error "scan: scan_out\[$k\] is not driven by u_lane_7/scan_out\[$k\]"
  }
  $lane_output disconnect
  set head [odb::dbNet_create $block "scan_top_${k}_in"]
  $lane_output connect $head
  lappend heads $head
  lappend tails [odb::dbNet_create $block "scan_top_${k}_retime_in"]
  lappend port_nets $port_net
}
stitch_scan_chains $heads $tails scan_top_

# scan-out retiming flops
# Each segment ends on a lockup latch, which opens on scan_clk's falling edge, so scan_out would
# change about 6 ns into the 10 ns shift cycle, after the 5 ns that the tester's output budget
# leaves. A rising-edge scan flop after the latch, clocked from the cal_clk root (scan_clk in shift),
# gives scan_out[k] a full cycle. Its D is tied high, so that with scan_en low it holds scan_out at 0,
# as the RTL's lane ties it; with scan_en high it takes the latch output on SI.
proc scan_retime_flops {block tails port_nets} {
  set db [ord::get_db]
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
  set tie_master [$db findMaster TIEHIx1_ASAP7_75t_L]
  if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
    error "scan: SDFHx1_ASAP7_75t_L or TIEHIx1_ASAP7_75t_L not found"
  }
  set clock [$block findNet cal_clk_root]
  set enable [[$block findBTerm scan_en] getNet]
  if {$clock eq "NULL" || $enable eq "NULL"} {
    error "scan: cal_clk_root or the scan_en net not found"
  }
  for {set k 0} {$k < 8} {incr k} {
    set hop [lindex $tails $k]
    set latch [$block findInst "scan_top_${k}_lockup_end"]
    if {$latch eq "NULL" || [[$latch findITerm Q] getNet] ne $hop} {
      error "scan: [$hop getName] is not driven by the end latch scan_top_${k}_lockup_end"
    }
    set box [[$block findBTerm "scan_out\[$k\]"] getBBox]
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
    [$flop findITerm SI] connect $hop
    [$flop findITerm D] connect $high
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect [lindex $port_nets $k]
  }
  puts "scan: 8 retiming flops between the segments' end latches and scan_out"
}
scan_retime_flops $block $tails $port_nets
global_connect
