# functional mode
# test_mode low selects the functional clock at every root mux, and scan_en low keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
