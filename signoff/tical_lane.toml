include = "signoff/tical_lane.limits.toml"
design = "designs/tical_lane.json"
# The partition holds about 64,000 cells, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/tical_lane/results/1_2_yosys.v"
odb = "build/tical_lane/results/6_final.odb"
gds = "build/tical_lane/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tical_lane.sdc", "constraints/tical_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_lane.sdc", "constraints/tical_lane_shift.sdc"]

# functional clocks, stopped behind the scan muxes in shift mode
[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_hclk"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "cal_clk"
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, derived from the top's in the specification (Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "adc_data*"
input_ns = [0.05, 0.19]

[[timing.port]]
name = "dec_data*"
input_ns = [0.55, 0.71]

[[timing.port]]
name = "corr_data*"
output_ns = [0.0, 0.81]

[[timing.port]]
name = "sum_ready"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_valid"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_data*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "sum_valid"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "sum_data*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_ready"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "lock_cal"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

# the top's memories, simulated in the lane's bench
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched at placement; the RTL ties scan_out low"

# coverage
[[coverage.exclude]]
module = "tical_lane_regs"
text = ["default: ;"]
reason = "write_strobe rises only for the three writable addresses, and the write case lists all three, so its default item is never reached"
