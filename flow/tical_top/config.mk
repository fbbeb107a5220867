export DESIGN_NAME = tical_top
export PLATFORM = asap7

flow_dir := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
repo_dir := $(realpath $(flow_dir)/../..)

# hardened partition and memory views
LANE_VIEWS ?= $(repo_dir)/build/tical_lane/views
lane_lef = $(LANE_VIEWS)/tical_lane.lef
sram_lef = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
sram_lib = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(lane_lef) $(sram_lef)
export LANE_SLOW_LIB = $(LANE_VIEWS)/tical_lane_slow.lib
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(sram_lib)

# The fakeram has no layout, so its cells stay empty in the GDS. An early run without the lane's
# routed layout sets LANE_GDS empty and adds tical_lane to GDS_ALLOW_EMPTY on the command line.
LANE_GDS ?= $(repo_dir)/build/tical_lane/results/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# synthesis, with the partition a black box from its Liberty
top_sources := tical_pkg tical_sync tical_reset_sync tical_clock_mux tical_clock_gate tical_cfg_handshake \
  tical_ring_node tical_sram_128x64 tical_lane_ctl tical_top_regs tical_top
export VERILOG_FILES = $(foreach name,$(top_sources),$(repo_dir)/rtl/$(name).sv)
export SDC_FILE = $(repo_dir)/constraints/tical_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# both corners in every repair, the partition and the memory in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(sram_lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/tical_lane_fast.lib $(sram_lib)

export SKIP_REPORT_METRICS = 1

# floorplan: floorplan.tcl sets the die from the partition outline, so this area only starts the step
export DIE_AREA = 0 0 600 190
export CORE_AREA = 1.080 1.080 598.920 188.920
export FOOTPRINT_TCL = $(flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_flops.tcl
export IO_CONSTRAINTS = $(flow_dir)/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(flow_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(flow_dir)/guides.tcl
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(flow_dir)/scan.tcl
export HOLD_SLACK_MARGIN = 10
# Repair at placement and after global routing keeps 40 % below the slew limit and 20 % below the
# capacitance limit, as at the lane. The ring node's read-data hop along the strip
# (u_ring_node/u_handshake/place8286, BUFx3, 196 um) read 222.8 ps at global route and 353.6 ps at
# sign-off (top run 16), a ratio of 1.59 (runs/slew_margin.rst).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# clock tree
# Port budgets follow the tree, so timing is repaired after the constraints are read again.
# pre_cts.tcl lays a cal_clk trunk to one tap per lane column, one for the top registers and one for
# the scan-out retiming flops, and the builder grows a local tree under each tap and the ring_clk and
# scan_clk trees. post_cts.tcl hangs the partition and SRAM clock pins on their column's tap and
# balances the local trees against the partition's own insertion.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
cal_clk_taps = $(foreach k,0 1 2 3 4 5 6 7 regs retime,cal_clk_tap_$(k))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
  -clk_nets "$(cal_clk_taps) ring_clk_root scan_clk"
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
# On the routed top, the timing ECO hangs an SRAM that has no delay stage of its own and lies too far
# ahead one stage lower (cal_clk_rehang.tcl), and the threshold trim after it moves the SRAMs by swaps
# (cal_clk_trim.tcl). The whole-column balance (cal_clk_balance.tcl) did not route in top run 12.
# Setup, hold and slew are met by then, so the ECO repairs only what misses its limit.
export TIMING_ECO_CLOCK_TCL = $(flow_dir)/cal_clk_rehang.tcl
export TIMING_ECO_SETUP_MARGIN = 0
export TIMING_ECO_HOLD_MARGIN = 0
export TIMING_ECO_SLEW_MARGIN = 0
export TIMING_ECO_CAP_MARGIN = 0
export TIMING_ECO_END_ITERATION = 15
export TOP_SDC = $(SDC_FILE)
# The trim moves each SRAM by its own stage until it is within 90 ps of the latest sink that is not an
# SRAM, in the flow's merged timing, which reads the SRAMs about 6 ps further ahead than the
# measurement over both levels; the specification's limit is 100 ps.
export CAL_CLK_TRIM_SKEW = 90

# routing
# the worst slew pins with the flow's own global routes, and the nets of sign-off's slew miss of top
# run 16 by their drivers (flow/slew_report.tcl)
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/../slew_report.tcl
export SLEW_DRIVERS = u_ring_node/u_handshake/place8286 u_ring_node/u_handshake/place8285
# Each setup repair move takes about 15 s on this top with both corners, and the broadcast paths
# from the top registers do not close by sizing, so repair works on the worst endpoints only.
export SKIP_LAST_GASP = 1
export TNS_END_PERCENT = 5
