# functional mode
# test_mode low selects the functional clock at every root mux, and scan_en low keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan paths
# scan_en low holds every flop on D, so the chain ports and the lockup latches carry no functional
# data. Their timing belongs to shift mode. The views keep the chain ports' arcs, which the top cuts
# in its own functional constraints.
if {![info exists ::writing_views]} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
  set_false_path -through [get_pins scan_*_lockup_*/Q]
}
