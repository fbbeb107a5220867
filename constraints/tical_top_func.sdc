# functional mode
# test_mode low selects cal_clk and ring_clk at the root muxes, and scan_en low keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is idle in this mode and is held low, so the partitions' scan pins are timed only in shift.
set_case_analysis 0 [get_ports scan_clk]
