# lane partition, from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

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

# outline at RTL freeze: 86.4 x 172.8 um, 1:2, sized for 62 % utilization
[[goal]]
figure = "die_area_um2"
max = 14930

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.499
max = 0.501
