# one scan hop whose capture flop sits eight buffers down the shift clock, so SI misses hold
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_en]
