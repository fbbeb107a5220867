# block top, from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 3.0

# functional clocks
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_hclk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "cal_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# adc word, south edge
[[timing.port]]
name = "adc_data_*"
modes = ["func"]
input_ns = [0.4, 0.4]

# corrected word, north edge
[[timing.port]]
name = "corr_data_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# decisions and error signs, north edge
[[timing.port]]
name = "dec_data_*"
modes = ["func"]
input_ns = [0.9, 0.9]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [4.5, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# throughput and latency of the workload run
[[goal]]
figure = "bench_gsps"
min = 256

[[goal]]
figure = "bench_latency_cycles"
max = 6

# outline at RTL freeze: 763.344 x 230.04 um, eight partitions in a row with the strip
[[goal]]
figure = "die_area_um2"
max = 175600
