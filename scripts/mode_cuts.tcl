# stopped clocks
# Where the port budgets count from the ideal edge, as in the flat session, a clock that the mode holds
# at its source pin still launches and captures at the ports (scan_clk at scan_in and scan_out in
# func). Sign-off counts them from a register that the held clock never reaches, so they are untimed.
foreach clock [all_clocks] {
  set held 0
  foreach source [get_property $clock sources] {
    if {[sta::pin_sim_logic_value $source] in {0 1}} {
      set held 1
    }
  }
  if {$held} {
    set_false_path -from $clock
    set_false_path -to $clock
    puts "measure: stopped [get_name $clock]"
  }
}

# deselected scan flop inputs
# The scan flops' Liberty keeps one unconditional setup and hold arc on D and on SI beside the arcs
# that depend on SE, so case analysis on scan_en leaves both inputs timed. A flop takes only the input
# that its held SE selects, so the other one is cut: D in shift, SI in func.
set deselected {}
foreach enable [get_pins -quiet -hierarchical */SE] {
  set value [sta::pin_sim_logic_value $enable]
  if {$value ni {0 1}} continue
  set input [dict get {0 SI 1 D} $value]
  set pins [get_pins -of_objects [get_cells -of_objects $enable]]
  set names [lmap pin $pins {get_name $pin}]
  if {"SI" ni $names} continue
  lappend deselected [lindex $pins [lsearch -exact $names $input]]
}
if {[llength $deselected]} {
  set_false_path -to $deselected
}
puts "measure: deselected [llength $deselected]"
