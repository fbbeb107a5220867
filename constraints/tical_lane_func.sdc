# functional mode
# test_mode low selects the functional clock at every root mux, and scan_en low keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan paths
# scan_en low holds every flop on D, so the chains carry no functional data, and their timing belongs
# to shift mode. Here scan_in, which has no budget in this mode, is bounded by the scan_clk period,
# and each path through a lockup latch, scan_out's included, by the rx_clk period, with no hold
# relation. The views keep the chain ports' arcs, which the top bounds in its own functional
# constraints.
if {![info exists ::writing_views]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 1000 -ignore_clock_latency -through [get_pins scan_*_lockup_*/Q]
  set_false_path -hold -through [get_pins scan_*_lockup_*/Q]
}
