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
export ADDITIONAL_LIBS = $(LANE_VIEWS)/tical_lane_slow.lib $(sram_lib)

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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/tical_lane_slow.lib $(sram_lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/tical_lane_fast.lib $(sram_lib)

export SKIP_REPORT_METRICS = 1

# floorplan: floorplan.tcl sets the die from the partition outline, so this area only starts the step
export DIE_AREA = 0 0 600 190
export CORE_AREA = 1.080 1.080 598.920 188.920
export FOOTPRINT_TCL = $(flow_dir)/floorplan.tcl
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
export HOLD_SLACK_MARGIN = 10
