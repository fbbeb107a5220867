# lane word clocks
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# rx_hclk is rx_clk divided outside the lane and reaches its pin within 25 ps of rx_clk either way.
# A path inside rx_hclk sees the early end at launch and the late one at capture, 50 ps in all, which
# costs a few hold buffers on its reset synchronizer and phase toggle and keeps both crossings honest.
create_clock -name rx_hclk -period 2000 [get_ports rx_hclk]
set_clock_latency -source -early -25 [get_clocks rx_hclk]
set_clock_latency -source -late 25 [get_clocks rx_hclk]
set_clock_uncertainty -setup 60 [get_clocks rx_hclk]
set_clock_uncertainty -hold 8 [get_clocks rx_hclk]

# calibration clock
create_clock -name cal_clk -period 1250 [get_ports cal_clk]
set_clock_uncertainty -setup 37.5 [get_clocks cal_clk]
set_clock_uncertainty -hold 8 [get_clocks cal_clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The flow times both modes in one pass with test_mode free, so every root mux passes its functional
# clock and scan_clk together. They never run together behind the mux, hence the exclusive groups.
# Sign-off modes hold test_mode instead.
if {[info exists ::env(MERGED_MODES)]} {
  set_clock_groups -logically_exclusive -group [get_clocks {rx_clk rx_hclk cal_clk ring_clk}] -group [get_clocks scan_clk]

  # A lockup latch joins two domains of one chain and passes data only in shift mode, where scan_clk
  # times it. Clocked by a functional clock it starts no path.
  set lockups [get_pins -quiet scan_*_lockup_*/Q]
  if {[llength $lockups]} {
    set_false_path -from [get_clocks {rx_clk rx_hclk cal_clk ring_clk}] -through $lockups
  }
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# drivers and loads
# Views are written without the driver, because the model would count it into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# Sign-off reads this file once a mode and names the mode in SIGNOFF_MODE. The data and crossing
# ports carry data only in the functional mode and the chain ports only in shift, so each gets its
# budget in that mode alone. The flow and the views name no mode and take every budget.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "both"}]

# Budgets count from the mean clock arrival at the port registers. Their derivation from the top's
# budgets is in the specification, section Port budgets.
if {$mode ne "shift"} {
  # adc word, south edge
  set rx_arrival [at_mean_arrival rx_clk]
  set_input_delay {*}$rx_arrival -max 190 [get_ports {adc_data[*]}]
  set_input_delay {*}$rx_arrival -min 50 [get_ports {adc_data[*]}]

  # corrected word, north edge
  set_output_delay {*}$rx_arrival -max 810 [get_ports {corr_data[*]}]
  set_output_delay {*}$rx_arrival -min 0 [get_ports {corr_data[*]}]

  # decisions and error signs, north edge
  set hclk_arrival [at_mean_arrival rx_hclk]
  set_input_delay {*}$hclk_arrival -max 710 [get_ports {dec_data[*]}]
  set_input_delay {*}$hclk_arrival -min 550 [get_ports {dec_data[*]}]

  # sum and step crossings, north edge
  set cal_arrival [at_mean_arrival cal_clk]
  set cal_inputs [get_ports {sum_ready coef_valid coef_data[*]}]
  set cal_outputs [get_ports {sum_valid sum_data[*] coef_ready lock_cal}]
  set_input_delay {*}$cal_arrival -max 650 $cal_inputs
  set_input_delay {*}$cal_arrival -min 0 $cal_inputs
  set_output_delay {*}$cal_arrival -max 650 $cal_outputs
  set_output_delay {*}$cal_arrival -min 0 $cal_outputs

  # register ring, west to east
  set ring_arrival [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_arrival -max 5000 [get_ports {ring_in_data[*] ring_in_frame}]
  set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
  set_output_delay {*}$ring_arrival -max 5000 [get_ports {ring_out_data[*] ring_out_frame}]
  set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_frame}]
}

# scan chains, west to east
if {$mode ne "func"} {
  set scan_arrival [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_arrival -max 6000 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_arrival -max 4000 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]
}

# asynchronous pins
# Resets and lock are asserted at any time and reach logic only through two-stage synchronizers, and
# test_mode and scan_en change only while the clocks are stopped. Each is bounded by one period of the
# fastest clock that samples it, and has no hold relation.
set rx_sampled [get_ports {rx_rst_n cdr_lock cal_rst_n test_mode scan_en}]
set_max_delay 1000 -ignore_clock_latency -from $rx_sampled
set_false_path -hold -from $rx_sampled
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# The sum and step FIFOs pass Gray pointers through two-stage synchronizers and hold their entries
# until the far side has seen the pointer, and the ring handshake holds its request and response the
# same way. Each crossing is bounded by the faster clock's period so that pointer bits stay within one
# cycle of each other, and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks cal_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cal_clk] -to [get_clocks rx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks cal_clk]
set_false_path -hold -from [get_clocks cal_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]
