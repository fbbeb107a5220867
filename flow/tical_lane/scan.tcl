# scan chains
# The RTL ties scan_out low, so each port's buffer and tie cell go before its chain end takes the net.
# The flow buffered the other ports before the chains existed, so the chain ports get their buffers here.
source [file join [file dirname [info script]] .. scan_chains.tcl]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan: [$net getName] has no driver"
}

proc scan_port_buffer {block name port input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set block [ord::get_db_block]
set heads {}
set tails {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set head [odb::dbNet_create $block scan_in_buffered_$k]
  scan_port_buffer $block scan_input_$k $port [$port getNet] $head
  lappend heads $head
  set tail [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [scan_driver $tail]
  while {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set driver [scan_driver $input]
    if {[llength [$input getITerms]] == 1} {
      odb::dbNet_destroy $input
    }
  }
  if {![regexp {^TIELO} [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$k\] is driven by [$driver getName], not by a tie cell"
  }
  set tie [$driver findITerm L]
  if {[$tie getNet] eq $tail} {
    $tie disconnect
  }
  if {[$tie getNet] eq "NULL"} {
    odb::dbInst_destroy $driver
  }
  set chain_end [odb::dbNet_create $block scan_out_unbuffered_$k]
  scan_port_buffer $block scan_output_$k [$block findBTerm "scan_out\[$k\]"] $chain_end $tail
  lappend tails $chain_end
}
stitch_scan_chains $heads $tails scan_
