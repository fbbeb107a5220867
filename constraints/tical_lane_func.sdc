# functional mode
# test_mode low selects the functional clock at every root mux, and scan_en low keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan paths
# scan_en low holds every flop on D, so the chain ports and the lockup latches carry no functional
# data, and their timing belongs to shift mode. Here they are bounded like the other crossings, by the
# scan_clk period at the ports and by the rx_clk period through a latch, with no hold relation. The
# views keep the chain ports' arcs, which the top cuts in its own functional constraints.
if {![info exists ::writing_views]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
  set_max_delay 1000 -ignore_clock_latency -through [get_pins scan_*_lockup_*/Q]
  set_false_path -hold -through [get_pins scan_*_lockup_*/Q]
}
