export DESIGN_NAME = tical_lane
export PLATFORM = asap7

flow_dir := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
repo_dir := $(realpath $(flow_dir)/../..)
lane_rtl := tical_pkg tical_sync tical_reset_sync tical_clock_mux tical_clock_gate tical_async_fifo \
	tical_cfg_handshake tical_ring_node tical_fir tical_coef_bank tical_dec_unpack tical_slope_history \
	tical_corr tical_frame_ctl tical_lane_regs tical_lane

# synthesis at the slow corner, low threshold first
export VERILOG_FILES ?= $(foreach unit,$(lane_rtl),$(repo_dir)/rtl/$(unit).sv)
export SDC_FILE = $(repo_dir)/constraints/tical_lane.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# both corners in every repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The flow times func and shift at once with test_mode and scan_en free. test_mode selects every clock
# ahead of its reference pin, where the stock metrics report never ends.
export MERGED_MODES = 1
export SKIP_REPORT_METRICS = 1

# floorplan, 1:2 at 62 % of the synthesized area with scan and clock tree
export DIE_AREA = 0 0 86.400 172.800
export CORE_AREA = 1.080 1.080 85.320 171.720
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# Port buffers take the lowest threshold, since corr_data keeps only 160 ps after the S5 clock edge.
# Coefficient bank cells that the placer leaves in a channel can lie a whole band from a free site.
# At 0.70 the slope history packed into one band above the FIR columns, which every FIR output crosses on
# its way north, and M3 and M5 overflowed there by 2,495 at global route.
export PLACE_DENSITY = 0.63
export PRE_RESIZE_TCL = $(flow_dir)/scan.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_SL
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/detail_place.tcl
export HOLD_SLACK_MARGIN = 10
# Repair at placement and after global routing keeps 40 % below the slew limit and 20 % below the
# capacitance limit. The coefficient bank's select net (u_coef_bank/place3415, BUFx10, 55 loads over
# 60 um of the capture band) read 229.8 ps at global route with an LVT driver and 374.9 ps at sign-off
# with an SLVT one (lane run 23), a ratio of 1.63, so the estimate must stay under 320 / 1.63 = 196 ps.
# The two OR nets read 290.7 and 276.8 ps at global route and over 320 ps at sign-off
# (runs/slew_margin.rst).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# clock tree
# Port budgets follow the tree, so timing is repaired after the constraints are read again.
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
export LANE_SDC = $(repo_dir)/constraints/tical_lane.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route.tcl
# a second slew repair on the final global routes, then the worst slew pins with those routes and the
# nets of sign-off's slew misses of lane run 23 by their drivers (flow/slew_report.tcl)
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/post_global_route.tcl
export SLEW_DRIVERS = u_coef_bank/place3415 u_coef_bank/_09417_ u_coef_bank/_09400_
# Lane run 15's detailed routing went from 35,859 violations to 109 by the 22nd iteration and hovered
# between 109 and 55 from there to the 33rd (M3 spacing to the supply via stacks and end-of-line
# keep-outs in two hot spots at the bottom and top of the slope history). The router stops at the
# 40th, and the remainder is left to the routing ECO stage.
export DETAILED_ROUTE_END_ITERATION = 40
# Most of the 28 that lane runs 17 to 23 left are M3 wires against the supply's via stacks under the M5
# stripes in the coefficient bank's band. The routing ECO stage removes the stack of the supply net that a
# violation names, beside the violating wire, and routes again from the routed database, for 15 iterations
# at the most (flow/tical_lane/route_eco.tcl, runs/lane_route.rst). That first round left one short between
# two signal nets in lane run 21; the second removes both supply nets' stacks within 1.6 by 0.6 um of what
# the first left (20 shapes in lane run 22) and routes again.
# With the slew margins the router leaves 9 (lane run 24), which sign-off's routing check counts, three of
# them shorts that its lvs finds too (lane run 26, whose round was not taken). The first round stopped three
# times on pins without access point and ended at 92 markers of the router's own in 73 minutes, none of which
# sign-off's routing check (rules, shorts, opens) or lvs counts, with no marker of its deck in the 36 of 162
# windows that it ran on (lane run 24), so one round runs. A second round would remove both supply nets'
# stacks around each of the 92.
export ROUTE_ECO_MODE = supply
export ROUTE_ECO_ROUNDS = 1
export ROUTE_ECO_END_ITERATION = 15

# After the threshold ECO, the slew misses left at the lane are on three nets whose SLVT drivers are
# bound by the wire. With LANE_TIMING_ECO=1 the timing ECO buffers them (mk/eco.mk); setup and hold are
# met by then, so it repairs only what misses its limit: every margin is zero.
export TIMING_ECO_SETUP_MARGIN = 0
export TIMING_ECO_HOLD_MARGIN = 0
export TIMING_ECO_SLEW_MARGIN = 0
export TIMING_ECO_CAP_MARGIN = 0
export TIMING_ECO_END_ITERATION = 15

# views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
