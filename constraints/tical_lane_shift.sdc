# scan shift mode
# test_mode high puts scan_clk on every root mux, and scan_en high shifts every chain through SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# data and crossing ports
# scan_en high holds every flop on SI, so the data and crossing ports carry nothing in this mode and
# have no budget here. Each is bounded by the scan_clk period, with no hold relation.
set data_inputs [get_ports {adc_data[*] dec_data[*] sum_ready coef_valid coef_data[*] ring_in_data[*] ring_in_frame}]
set data_outputs [get_ports {corr_data[*] sum_valid sum_data[*] coef_ready lock_cal ring_out_data[*] ring_out_frame}]
set_max_delay 10000 -ignore_clock_latency -from $data_inputs
set_false_path -hold -from $data_inputs
set_max_delay 10000 -ignore_clock_latency -to $data_outputs
set_false_path -hold -to $data_outputs
