include = "signoff/tical_lane.limits.toml"
design = "designs/tical_lane.json"
# The partition holds about 64,000 cells, so every tool's time-out is tripled.
patience = 3
# rx_hclk is the lane's half-rate word clock, synchronous with rx_clk and timed with it both ways
# (specification, Clocks), so the decision unpacker's hand-over between them is no crossing.
related_clocks = [["rx_clk", "rx_hclk"]]

[files]
synth = "build/tical_lane/results/1_2_yosys.v"
odb = "build/tical_lane/results/6_final.odb"
gds = "build/tical_lane/results/6_final.gds"

# The committed abstract and Liberty models, which the top is built and timed on, are copies of the
# ones that make handoff writes from the final database.
[[rebuilt]]
committed = "views/tical_lane/tical_lane.lef"
built = "build/handoff/tical_lane/tical_lane.lef"

[[rebuilt]]
committed = "views/tical_lane/tical_lane_*.lib"
built = "build/handoff/tical_lane/tical_lane_*.lib"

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
# Data and crossing ports carry data only in the functional mode, and the chain ports only in shift.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.05, 0.19]

[[timing.port]]
name = "dec_data*"
modes = ["func"]
input_ns = [0.55, 0.71]

[[timing.port]]
name = "corr_data*"
modes = ["func"]
output_ns = [0.0, 0.81]

[[timing.port]]
name = "sum_ready"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_valid"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_data*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "sum_valid"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "sum_data*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "lock_cal"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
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

# lockup latches of the scan chains (flow/scan_chains.tcl)
[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "each is the lockup latch at a hop between clock trees or at the end of a chain, transparent while its clock is low"

# clock-domain crossings in functional mode, from the crossing check's list of the lane
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "cal_rst_n", "ring_rst_n"]
reason = "each reset pin is asserted asynchronously and reaches its logic through a two-stage tical_reset_sync on each clock that it resets (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_cal_reset_sync.rst_n", "u_rx_reset_sync.rst_n", "u_step_fifo.u_rd_reset_at_wr.q", "u_step_fifo.u_wr_reset_at_rd.q", "u_sum_fifo.u_rd_reset_at_wr.q", "u_sum_fifo.u_wr_reset_at_rd.q"]
reason = "a crossing is held in reset while either side is, through a two-stage synchronized copy of the other side's reset, and each side's copy is echoed back the same way (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["cdr_lock"]
to = ["u_lock_sync.first_stage"]
reason = "the CDR lock pin is asynchronous and enters rx_clk through a two-stage tical_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lock_count[5]", "u_ring_node.u_handshake.ack", "u_ring_node.u_handshake.req", "u_step_fifo.rd_binary[2]", "u_step_fifo.rd_gray", "u_step_fifo.wr_binary[2]", "u_step_fifo.wr_gray", "u_sum_fifo.rd_binary[2]", "u_sum_fifo.rd_gray", "u_sum_fifo.wr_binary[2]", "u_sum_fifo.wr_gray"]
reason = "the lock counter's top bit, the ring handshake's request and acknowledge levels, and the Gray pointers of both FIFOs (whose top bit equals the binary pointer's, so synthesis shares the register), each into a two-stage tical_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.request_held"]
to = ["u_ring_node.u_handshake.dst_request"]
reason = "the request word is held on ring_clk from before the request level changes until the acknowledge returns, and the rx_clk side loads it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.response_held"]
to = ["u_ring_node.u_handshake.response"]
reason = "the response word is held on rx_clk from before the acknowledge level changes until the next request, and the ring_clk side loads it when the synchronized acknowledge changes"

[[crossing]]
scheme = "qualified"
from = ["u_step_fifo.storage"]
to = ["u_coef_bank.entry"]
reason = "step FIFO words, written on cal_clk, are read on rx_clk only below the write pointer synchronized through u_step_fifo.u_wr_gray_at_rd"

[[crossing]]
scheme = "other"
from = ["u_sum_fifo.storage"]
to = ["sum_data"]
reason = "the sum FIFO shows its head entry, written on rx_clk, at the sum_data pins, selected by the cal_clk read pointer; the lane controller loads it only while sum_valid, which follows from the write pointer synchronized through u_sum_fifo.u_wr_gray_at_rd; the load lies outside the partition, where the top's crossing check lists it"

