top_build := build/tical_top
top_config := $(CURDIR)/flow/tical_top/config.mk

# The partition's abstract and Liberty come from its own build. Another set of views (an early
# abstract of the same outline and pins) can stand in by LANE_VIEWS=folder on the command line.
LANE_VIEWS ?= $(CURDIR)/build/tical_lane/views

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform resets this list.
top_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

top_flow = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(top_config) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	WORK_HOME=$(CURDIR)/$(top_build) \
	RESULTS_DIR=$(CURDIR)/$(top_build)/results \
	LOG_DIR=$(CURDIR)/$(top_build)/logs \
	REPORTS_DIR=$(CURDIR)/$(top_build)/reports \
	OBJECTS_DIR=$(CURDIR)/$(top_build)/objects \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(top_dont_use)'

TOP_THREADS ?= 4

.PHONY: top-synth top-floorplan top-place top-image top-cts top-route top-post-route top-vt-eco top-vt-eco-again top-timing-eco \
	top-cal-clk-trim top-final top-route-image top-slew-report

# the netlist is copied to the name that sign-off reads
top-synth:
	$(top_flow) synth
	cp $(top_build)/results/1_2_yosys.v $(top_build)/results/1_synth.v

top-floorplan: top-synth
	$(top_flow) floorplan

top-place: top-floorplan
	$(top_flow) place
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/tical_top/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place
	$(MAKE) --no-print-directory top-image

top-image:
	QT_QPA_PLATFORM=offscreen $(top_flow) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/tical_top/place_image.tcl RUN_LOG_NAME_STEM=3_7_place_image

# Each stage starts from the database that the one before saved, so a stage reruns alone once its
# results are removed (make -C $(FLOW_HOME) ... clean_cts, or delete 4_*).
top-cts: top-place
	$(top_flow) cts
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/tical_top/report_clocks.tcl RUN_LOG_NAME_STEM=4_2_report_clocks \
	  REPORT_ODB=4_cts.odb REPORT_NAME=4_2_report_clocks

# Routing runs on eight threads; the thread count is fixed, since the router's result depends on it.
# The stages on the routed database follow (mk/eco.mk): the threshold ECO, and the timing ECO with the
# cal_clk balance and a second threshold ECO after it.
top_route_cores := 8
top-route: top-cts
	$(top_flow) NUM_CORES=$(top_route_cores) $(CURDIR)/$(top_build)/results/5_2_route.odb
	$(MAKE) --no-print-directory top-post-route
	$(top_flow) NUM_CORES=$(top_route_cores) route

top_post_route_scripts := $(top_config) $(CURDIR)/mk/top.mk $(addprefix $(CURDIR)/flow/tical_top/,cal_clk_balance.tcl cal_clk_procs.tcl \
	cal_clk_rehang.tcl cal_clk_trim.tcl)
top-post-route:
	$(call post_route,$(top_build),$(top_post_route_scripts),top-vt-eco top-timing-eco top-vt-eco-again top-cal-clk-trim)

# the SRAMs' cal_clk arrivals by threshold swaps on their clock paths (flow/tical_top/cal_clk_trim.tcl)
TOP_CAL_CLK_TRIM ?= 1
top-cal-clk-trim:
	if [ "$(TOP_CAL_CLK_TRIM)" != 1 ]; then \
	  echo "cal_clk_trim: off, $(top_build)/results/5_2_route.odb is left as it is"; \
	else \
	  $(top_flow) NUM_CORES=$(timing_eco_cores) ECO_SPEF=5_2_cal_clk_trim.spef run RUN_SCRIPT=$(timing_eco_parasitics) \
	    RUN_LOG_NAME_STEM=5_2_cal_clk_trim_parasitics && \
	  grep -q '^timing_eco_parasitics: wrote 5_2_cal_clk_trim.spef' $(top_build)/logs/5_2_cal_clk_trim_parasitics.log && \
	  $(top_flow) NUM_CORES=$(timing_eco_cores) run RUN_SCRIPT=$(CURDIR)/flow/tical_top/cal_clk_trim.tcl \
	    RUN_LOG_NAME_STEM=5_2_cal_clk_trim && \
	  grep -Eq '^cal_clk_trim: (wrote 5_2_route.odb|nothing swapped)' $(top_build)/logs/5_2_cal_clk_trim.log; \
	fi

# slew, setup and hold by threshold swaps (mk/eco.mk), again after the timing ECO when that runs
top-vt-eco:
	$(call vt_eco,$(top_build),$(top_flow),$(TOP_VT_ECO),5_2_vt_eco)

top-vt-eco-again:
	$(call vt_eco,$(top_build),$(top_flow),$(if $(filter 1,$(TOP_TIMING_ECO)),$(TOP_VT_ECO),0),5_2_vt_eco_again)

# slew, setup and hold by sizing and buffering, with the cal_clk balance ahead of the repair (mk/eco.mk)
top-timing-eco:
	$(call timing_eco,$(top_build),$(top_flow),$(TOP_TIMING_ECO),$(timing_eco_cores))

top-final: top-route
	$(top_flow) finish
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/tical_top/report_clocks.tcl RUN_LOG_NAME_STEM=6_2_report_clocks \
	  REPORT_ODB=6_final.odb REPORT_NAME=6_2_report_clocks
	$(MAKE) --no-print-directory top-route-image

top-route-image:
	QT_QPA_PLATFORM=offscreen $(top_flow) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/tical_top/route_image.tcl RUN_LOG_NAME_STEM=6_3_route_image

# the flow's worst slew pins at SS on one stage's database (flow/slew_report.tcl)
TOP_SLEW_ODB ?= 5_1_grt.odb
top-slew-report:
	$(top_flow) run REPORT_ODB=$(CURDIR)/$(top_build)/results/$(TOP_SLEW_ODB) SLEW_DRIVERS="$(SLEW_DRIVERS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/slew_report.tcl RUN_LOG_NAME_STEM=slew_report_$(basename $(TOP_SLEW_ODB))
	grep '^slew_report: net ' $(top_build)/logs/slew_report_$(basename $(TOP_SLEW_ODB)).log
