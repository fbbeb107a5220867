# a lane word clock at 5 GHz, which the netlist cannot meet
create_clock -name rx_clk -period 200 [get_ports rx_clk]
create_clock -name rx_hclk -period 400 [get_ports rx_hclk]
create_clock -name cal_clk -period 1250 [get_ports cal_clk]
set_input_delay -clock rx_clk 150 [get_ports word]
set_output_delay -clock rx_clk 150 [get_ports {corr_data[*]}]
