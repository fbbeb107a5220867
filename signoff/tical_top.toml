include = "signoff/tical_top.limits.toml"
design = "designs/tical_top.json"
# The top holds about 45,000 cells and eight partitions of about 64,000, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/tical_top/results/1_synth.v"
odb = "build/tical_top/results/6_final.odb"
gds = "build/tical_top/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tical_top.sdc", "constraints/tical_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_top.sdc", "constraints/tical_top_shift.sdc"]

# port drivers and loads, and the scan budget; the locked entries give the functional budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

# scan_clk is defined in the functional mode too, held low at its pin
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# in shift mode every data pin is timed on scan_clk at the scan budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

# The SRAM has no power model, so each is counted at the plan's 3 mW.
[power]
macro_mw.fakeram7_128x64 = 3.0

# memories
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# hardened lane partition
[[macro]]
name = "tical_lane"
lef = "build/tical_lane/views/tical_lane.lef"
gds = "build/tical_lane/results/6_final.gds"
lib = { slow = "build/tical_lane/views/tical_lane_slow.lib", typical = "build/tical_lane/views/tical_lane_typical.lib", fast = "build/tical_lane/views/tical_lane_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched at placement; the RTL passes lane 7's scan_out, which the lane's RTL ties low"

# coverage
[[coverage.exclude]]
module = "tical_lane_regs"
text = ["default: ;"]
reason = "write_strobe rises only for the three writable addresses, and the write case lists all three, so its default item is never reached"
