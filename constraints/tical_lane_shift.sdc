# scan shift mode
# test_mode high puts scan_clk on every root mux, and scan_en high shifts every chain through SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
