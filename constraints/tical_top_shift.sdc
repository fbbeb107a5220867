# scan shift mode
# test_mode high puts scan_clk on the root muxes, and scan_en high shifts every chain through SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions take scan_clk through their own root muxes in this mode, so their lane clock pins
# reach no register. The lane clocks are held low, which leaves the lane ports untimed here.
set_case_analysis 0 [get_ports {rx_clk_* rx_hclk_*}]
