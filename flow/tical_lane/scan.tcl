# scan chains
# The RTL ties scan_out low, so each port's buffer and tie cell go before its chain end takes the net.
source [file join [file dirname [info script]] .. scan_chains.tcl]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan: [$net getName] has no driver"
}

set block [ord::get_db_block]
set heads {}
set tails {}
for {set k 0} {$k < 8} {incr k} {
  lappend heads [[$block findBTerm "scan_in\[$k\]"] getNet]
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
  if {[[$driver findITerm L] getNet] eq "NULL"} {
    odb::dbInst_destroy $driver
  }
  lappend tails $tail
}
stitch_scan_chains $heads $tails scan_
