# Sign-off reads this file once a mode and names the mode in SIGNOFF_MODE. The functional clocks
# exist only outside shift, where the partitions' own root muxes leave them no register. The flow
# names no mode and times func and shift in one pass, with test_mode and scan_en free.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "both"}]
set functional [expr {$mode ne "shift"}]
set lanes {0 1 2 3 4 5 6 7}

if {$functional} {
  # lane word clocks
  foreach lane $lanes {
    create_clock -name rx_clk_$lane -period 1000 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 30 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
  }

  # rx_hclk is rx_clk divided outside the block and reaches its pin within 25 ps of its lane's
  # rx_clk either way, so it is timed with that rx_clk as a synchronous clock of its own port.
  foreach lane $lanes {
    create_clock -name rx_hclk_$lane -period 2000 [get_ports rx_hclk_$lane]
    set_clock_latency -source -early -25 [get_clocks rx_hclk_$lane]
    set_clock_latency -source -late 25 [get_clocks rx_hclk_$lane]
    set_clock_uncertainty -setup 60 [get_clocks rx_hclk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_hclk_$lane]
  }

  # calibration clock
  create_clock -name cal_clk -period 1250 [get_ports cal_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks cal_clk]
  set_clock_uncertainty -hold 8 [get_clocks cal_clk]

  # register ring clock
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_clk]
}

# scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# With both modes in one pass, the cal_clk and ring_clk root muxes pass their functional clock and
# scan_clk together. They never run together behind a mux, hence the exclusive groups. The lane
# clocks are held low in shift, so they join the functional group too.
if {$mode eq "both"} {
  set_clock_groups -logically_exclusive -group [get_clocks {cal_clk ring_clk rx_clk_* rx_hclk_*}] -group [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The lane SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

if {$functional} {
  # lane ports, south and north edges
  foreach lane $lanes {
    set rx_arrival [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$rx_arrival -max 400 [get_ports "adc_data_${lane}\[*\]"]
    set_input_delay {*}$rx_arrival -min 400 [get_ports "adc_data_${lane}\[*\]"]
    set_output_delay {*}$rx_arrival -max 500 [get_ports "corr_data_${lane}\[*\]"]
    set_output_delay {*}$rx_arrival -min 0 [get_ports "corr_data_${lane}\[*\]"]

    set hclk_arrival [at_mean_arrival rx_hclk_$lane]
    set_input_delay {*}$hclk_arrival -max 900 [get_ports "dec_data_${lane}\[*\]"]
    set_input_delay {*}$hclk_arrival -min 900 [get_ports "dec_data_${lane}\[*\]"]
  }

  # register ring, west to east
  set ring_arrival [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_arrival -max 4500 [get_ports {ring_in_data[*] ring_in_frame}]
  set_input_delay {*}$ring_arrival -min 4500 [get_ports {ring_in_data[*] ring_in_frame}]
  set_output_delay {*}$ring_arrival -max 4500 [get_ports {ring_out_data[*] ring_out_frame}]
  set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_frame}]
}

# scan chains, west to east
# The chains carry data only in shift, so their ports take no budget in the functional mode.
set scan_arrival [at_mean_arrival scan_clk]
if {$mode ne "func"} {
  set_input_delay {*}$scan_arrival -max 5000 [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_arrival -min 5000 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_arrival -max 5000 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]
}

# In shift the tester drives and samples every other data pin on scan_clk too, with the scan budget.
if {!$functional} {
  set data_inputs [get_ports {adc_data_* dec_data_* ring_in_data[*] ring_in_frame}]
  set data_outputs [get_ports {corr_data_* ring_out_data[*] ring_out_frame}]
  set_input_delay {*}$scan_arrival -max 5000 $data_inputs
  set_input_delay {*}$scan_arrival -min 5000 $data_inputs
  set_output_delay {*}$scan_arrival -max 5000 $data_outputs
  set_output_delay {*}$scan_arrival -min 0 $data_outputs
}

# asynchronous pins
# Lock and the lane resets go straight to the partitions, which synchronize them in two stages, so
# each needs only a bound of one rx_clk period to the partition pin and has no hold relation.
foreach lane $lanes {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports "rx_rst_n_$lane cdr_lock_$lane"] -to [get_pins "u_lane_$lane/rx_rst_n u_lane_$lane/cdr_lock"]
  set_false_path -hold -from [get_ports "rx_rst_n_$lane cdr_lock_$lane"]
}

# The cal_clk and ring_clk resets are asserted at any time and enter two-stage reset synchronizers at
# the top and in every partition, so each is bounded by one period of its clock with no hold relation.
set_max_delay 1250 -ignore_clock_latency -from [get_ports cal_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {cal_rst_n ring_rst_n}]

# clock domain crossings
# The top ring node reaches the cal_clk registers through a four-phase handshake whose request and
# acknowledge pass two-stage synchronizers while address, data and response are held. Both ways are
# bounded by one cal_clk period so that held bits settle before the synchronized edge, with no hold.
if {$functional} {
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks cal_clk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks cal_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cal_clk]
  set_false_path -hold -from [get_clocks cal_clk] -to [get_clocks ring_clk]
}

# scan hops through the partitions
# Chain k enters lane 0 from scan_in[k], runs through lanes 0 to 7 and then the top's own segment
# k. The partition's Liberty keeps the checks of its first scan flops and the arcs of its end
# latches against its functional clocks, because the model loses the scan enable. With scan_en low
# no scan flop captures SI, so in this mode the hops into the partitions and the hop from lane 7
# into the top's segment are only bounded by the scan_clk period, with no hold relation. In shift
# each hop leaves a lockup latch or the tester's falling-edge drive, which holds the data for half a
# scan_clk period.
if {$functional} {
  set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_lane_*/scan_in[*]}]
  set_false_path -hold -to [get_pins {u_lane_*/scan_in[*]}]
  set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_lane_7/scan_out[*]}]
  set_false_path -hold -through [get_pins {u_lane_7/scan_out[*]}]
}

# The chain ports have no budget in the functional mode, where scan_out is held at 0, so they are
# bounded by the scan_clk period too, with no hold relation.
if {$mode eq "func"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# scan-out retiming flops, added at placement (flow/tical_top/scan.tcl)
# Each takes the end latch of its top segment on SI only with scan_en high, and captures its tied D
# with scan_en low, so in this mode its SI is bounded like the hops. The latch opens half a period
# before the flop samples, so hold stays timed and needs no exception.
set retime_inputs [get_pins -quiet {scan_top_*_retime/SI}]
if {$functional && [llength $retime_inputs]} {
  set_max_delay 10000 -ignore_clock_latency -to $retime_inputs
}

# Each partition's sum FIFO shows its head entry, written on rx_clk, at the sum_data pins, where the
# lane controller samples it on cal_clk once the Gray read pointer says it is valid. The entry is
# held from its write until that pointer has crossed, so the path is bounded by one rx_clk period,
# as inside the partition, with no hold relation.
if {$functional} {
  foreach lane $lanes {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks cal_clk]
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks cal_clk]
  }
}
