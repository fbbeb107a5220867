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
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# the chains carry data only in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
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

# The power check counts each SRAM's typical Liberty view (internal power and leakage: 2.30 mW an SRAM
# on the workload in the top's release run) and adds macro_mw to each instance on top of it, so each
# SRAM counts at about 5.3 mW, above the plan's 3 mW.
[power]
macro_mw.fakeram7_128x64 = 3.0
# each partition draws its own power in the sustained workload (lane run 17, the closing make signoff)
macro_mw.tical_lane = 37.3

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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and at placement each top segment is stitched between u_lane_7's scan_out and a retiming flop at the scan_out port; the RTL passes lane 7's scan_out, which the lane's RTL ties low, to the port, and every partition scan pin is connected as in the RTL"

# coverage
[[coverage.exclude]]
module = "tical_lane_regs"
text = ["default: ;"]
reason = "write_strobe rises only for the three writable addresses, and the write case lists all three, so its default item is never reached"

# lockup latches of the scan chains (flow/scan_chains.tcl)
[[allow]]
what = "latch"
names = ["scan_top_*_lockup_*"]
reason = "each is the lockup latch at a hop between clock trees or at the end of a scan segment, transparent while its clock is low"

# clock-domain crossings in functional mode, from the crossing check's list of the routed top
[[crossing]]
scheme = "reset"
from = ["cal_rst_n", "ring_rst_n"]
to = ["u_cal_reset_sync.first_stage", "u_ring_reset_sync.first_stage"]
reason = "each reset pin is asserted asynchronously and reaches its logic through a two-stage tical_reset_sync (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_cal_reset_sync.rst_n"]
reason = "cal_clk's synchronized reset enters the ring side of the ring handshake through a two-stage synchronizer, so that the ring side is held while the cal side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.req", "u_ring_node.u_handshake.ack"]
reason = "the ring handshake's request and acknowledge levels, each into a two-stage tical_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.request_held"]
to = ["u_ring_node.u_handshake.dst_request"]
reason = "the request word is held on ring_clk from before the request level changes until the acknowledge returns, and the cal_clk side loads it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.response_held"]
to = ["u_ring_node.u_handshake.response"]
reason = "the response word is held on cal_clk from before the acknowledge level changes until the next request, and the ring_clk side loads it when the synchronized acknowledge changes"

[[crossing]]
scheme = "other"
from = ["u_lane_*.sum_data"]
to = ["u_lane_ctl_*.entry"]
reason = "each partition's sum FIFO shows its head entry, written on rx_clk, at sum_data, and the lane controller loads it on cal_clk only while sum_valid is high, which the partition derives from its Gray write pointer through a two-stage synchronizer on cal_clk; that synchronizer lies inside the partition, whose own crossing check judges it"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "cal_rst_n", "ring_rst_n", "cdr_lock_*"]
to = ["u_lane_*.rx_rst_n", "u_lane_*.cal_rst_n", "u_lane_*.ring_rst_n", "u_lane_*.cdr_lock"]
reason = "asynchronous pins passed to the partitions, which take each through a two-stage synchronizer of their own; the partition's own crossing check judges those"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_lane_*.scan_out"]
reason = "scan hops into the partitions: with scan_en low every scan flop takes D and ignores SI, and in shift every domain runs on scan_clk; each hop leaves a partition's end latch, or scan_in, which the tester drives half a period after the rising edge"
