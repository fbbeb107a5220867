# lane clocks of the hold-account case, with rx_hclk arriving 80 ps late, so the crossing misses hold
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name rx_hclk -period 2000 [get_ports rx_hclk]
set_clock_latency -source 80 [get_clocks rx_hclk]
set_input_delay -clock rx_clk 0 [get_ports scan_in]
