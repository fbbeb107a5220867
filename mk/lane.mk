lane_build := build/tical_lane
lane_config := $(CURDIR)/flow/tical_lane/config.mk
lane_python ?= $(firstword $(PYTHON_EXE) $(wildcard /opt/eda/bin/python3) python3)
lane_odb = $(lastword $(sort $(wildcard $(lane_build)/results/[1-6]_[a-z]*.odb)))

# Flops must not map to DFFHQx4, which has no scan twin. The platform overwrites DONT_USE_CELLS
# unless it comes from the command line.
lane_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

lane_flow = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(lane_config) \
	WORK_HOME=$(CURDIR)/$(lane_build) \
	RESULTS_DIR=$(CURDIR)/$(lane_build)/results \
	LOG_DIR=$(CURDIR)/$(lane_build)/logs \
	REPORTS_DIR=$(CURDIR)/$(lane_build)/reports \
	OBJECTS_DIR=$(CURDIR)/$(lane_build)/objects \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(lane_dont_use)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-post-route lane-route-eco lane-vt-recover lane-vt-eco lane-vt-eco-again lane-timing-eco lane-final lane-route-image lane-place-netlist lane-clock-report lane-views lane-slew-report lane-check-floorplan \
	lane-check-floorplan-bad

lane-synth:
	$(lane_flow) synth

lane-floorplan: lane-synth
	$(lane_flow) floorplan

lane-place: lane-floorplan
	$(lane_flow) place
	$(lane_flow) run RUN_SCRIPT=$(CURDIR)/flow/tical_lane/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	$(lane_flow) run RUN_SCRIPT=$(CURDIR)/flow/tical_lane/place_image.tcl RUN_LOG_NAME_STEM=3_7_place_image
	$(lane_python) flow/tical_lane/place_image.py $(lane_build)/objects/3_place_cells.txt $(lane_build)/lane_place.png

# Each later stage restarts from the database that the flow saved before it.
lane-cts:
	$(lane_flow) cts

# Detailed routing runs alone, on twelve threads; the thread count is fixed, since the router's
# result depends on it.
lane_route_cores := 12
# The stages on the routed database (mk/eco.mk): the routing ECO, the threshold recovery, the threshold
# ECO, and the timing ECO with a second threshold ECO after it. The flow's run target pipes OpenROAD into
# tee, which hides its exit status, so each such step is judged by its log's last line or by the files it
# writes. Each stage's own target changes 5_2_route.odb in place; lane-post-route runs them all once.
lane-route: lane-cts
	$(lane_flow) NUM_CORES=$(lane_route_cores) $(CURDIR)/$(lane_build)/results/5_2_route.odb
	$(MAKE) --no-print-directory lane-post-route
	$(lane_flow) route

lane_post_route_scripts := $(lane_config) $(CURDIR)/mk/lane.mk \
	$(addprefix $(CURDIR)/flow/tical_lane/,route_eco.tcl vt_parasitics.tcl vt_recover.tcl)
lane-post-route:
	$(call post_route,$(lane_build),$(lane_post_route_scripts),lane-route-eco lane-vt-recover lane-vt-eco lane-timing-eco lane-vt-eco-again)

# The routing ECO stage (flow/tical_lane/route_eco.tcl) works on the violations in the router's report,
# one round a session, until a round ends clean or none is left to run. Its rounds route on eight
# threads, fixed like the router's. Each round that writes the database adds its digest to the chain's
# list of written databases (mk/eco.mk), so that a chain stopped in a later round starts again from the
# router's database: lane run 24's chain, stopped in the second round, was taken up again from the first
# round's output as if the router had written it.
lane_route_eco_cores := 8
lane-route-eco:
	for round in 1 2 3 4 5 6 7 8 9; do \
	  log=$(lane_build)/logs/5_2_route_eco_$$round.log; \
	  $(lane_flow) NUM_CORES=$(lane_route_eco_cores) ROUTE_ECO_ROUND=$$round run \
	    RUN_SCRIPT=$(CURDIR)/flow/tical_lane/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_$$round; \
	  grep -Eq '^route_eco: (wrote|nothing to repair|no round .* asked for|.*violations stand)' $$log || exit 1; \
	  if [ -f $(lane_build)/results/5_2_post_route.started ]; then \
	    sha256sum $(lane_build)/results/5_2_route.odb | cut -d' ' -f1 >> $(lane_build)/results/5_2_post_route.started; \
	  fi; \
	  grep -Eq '^route_eco: (nothing to repair|no round .* asked for|.*violations stand|wrote 5_2_route.odb with 0 )' $$log && break; \
	  [ $$round -lt 9 ] || { echo "route_eco: more than 9 rounds asked for"; exit 1; }; \
	done

# SLVT cells with setup slack to spare go to LVT (flow/tical_lane/vt_recover.tcl)
lane-vt-recover:
	$(lane_flow) NUM_CORES=$(lane_route_cores) run RUN_SCRIPT=$(CURDIR)/flow/tical_lane/vt_parasitics.tcl \
	  RUN_LOG_NAME_STEM=5_2_vt_parasitics
	grep -q '^vt_parasitics: wrote' $(lane_build)/logs/5_2_vt_parasitics.log
	$(lane_flow) NUM_CORES=$(lane_route_cores) run RUN_SCRIPT=$(CURDIR)/flow/tical_lane/vt_recover.tcl \
	  RUN_LOG_NAME_STEM=5_2_vt_recover
	grep -Eq '^vt_recover: (wrote|nothing)' $(lane_build)/logs/5_2_vt_recover.log

# slew, setup and hold by threshold swaps (mk/eco.mk), again after the timing ECO when that runs
lane-vt-eco:
	$(call vt_eco,$(lane_build),$(lane_flow),$(LANE_VT_ECO),5_2_vt_eco)

lane-vt-eco-again:
	$(call vt_eco,$(lane_build),$(lane_flow),$(if $(filter 1,$(LANE_TIMING_ECO)),$(LANE_VT_ECO),0),5_2_vt_eco_again)

# slew, setup and hold by sizing and buffering, with the changed nets routed again (mk/eco.mk)
lane-timing-eco:
	$(call timing_eco,$(lane_build),$(lane_flow),$(LANE_TIMING_ECO),$(lane_route_eco_cores))

lane-final: lane-route
	$(lane_flow) finish
	$(MAKE) --no-print-directory lane-route-image

lane-route-image:
	QT_QPA_PLATFORM=offscreen $(lane_flow) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/tical_lane/route_image.tcl RUN_LOG_NAME_STEM=6_3_route_image

# the placed netlist, for the scan shift in CI
lane-place-netlist:
	NETLIST_ODB=$(lane_build)/results/3_place.odb NETLIST_FILE=$(lane_build)/results/3_place.v \
	  openroad -no_init -exit flow/tical_lane/write_netlist.tcl > $(lane_build)/logs/3_8_netlist.log 2>&1 \
	  || { cat $(lane_build)/logs/3_8_netlist.log; exit 1; }

# insertion by clock and corner at the registers, S5 and the capture flops
lane_report_odb ?= $(CURDIR)/$(lane_build)/results/4_cts.odb
lane-clock-report:
	$(lane_flow) run REPORT_ODB=$(lane_report_odb) RUN_SCRIPT=$(CURDIR)/flow/tical_lane/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(lane_report_odb)))

# the flow's worst slew pins at SS and the nets that drive them, on one stage's database with that
# stage's parasitics (flow/slew_report.tcl); SLEW_DRIVERS names more nets by their driving cells
LANE_SLEW_ODB ?= 5_1_grt.odb
lane-slew-report:
	$(lane_flow) run REPORT_ODB=$(CURDIR)/$(lane_build)/results/$(LANE_SLEW_ODB) SLEW_DRIVERS="$(SLEW_DRIVERS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/slew_report.tcl RUN_LOG_NAME_STEM=slew_report_$(basename $(LANE_SLEW_ODB))
	grep '^slew_report: net ' $(lane_build)/logs/slew_report_$(basename $(LANE_SLEW_ODB)).log

# one session a corner, so that no corner's clock-to-output leaks into another's view, each model then
# put in a fixed order of its timing groups (scripts/liberty_order.py) and given a slew limit on its
# input pins (scripts/liberty_pin_limits.py): the cells' default_max_transition at SS, in ps
lane_view_max_transition := 320
lane-views:
	mkdir -p $(lane_build)/views
	for corner in slow typical fast; do \
	  $(lane_flow) run CORNERS=$$corner VIEW_ODB=$(CURDIR)/$(lane_odb) VIEW_DIR=$(CURDIR)/$(lane_build)/views \
	    RUN_SCRIPT=$(CURDIR)/flow/tical_lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  test -s $(lane_build)/views/tical_lane_$$corner.lib -a $(lane_build)/views/tical_lane_$$corner.lib -nt $(lane_odb) \
	    || { echo "no new $$corner view"; exit 1; }; \
	  $(lane_python) scripts/liberty_order.py $(lane_build)/views/tical_lane_$$corner.lib || exit 1; \
	  $(lane_python) scripts/liberty_pin_limits.py --max-transition $(lane_view_max_transition) \
	    $(lane_build)/views/tical_lane_$$corner.lib || exit 1; \
	done
	test -s $(lane_build)/views/tical_lane.lef -a $(lane_build)/views/tical_lane.lef -nt $(lane_odb)

lane_check_floorplan = openroad -python -no_init -exit scripts/check_floorplan.py \
	--odb $(lane_build)/results/3_place.odb --config flow/tical_lane/config.mk

lane-check-floorplan:
	$(lane_check_floorplan) --targets flow/tical_lane/floorplan.targets

# each wrong input must end in the checker's own FAIL, not in a crash
lane-check-floorplan-bad:
	for targets in tests/cases/lane_floorplan_bad.targets tests/cases/lane_floorplan_unparsed.targets \
	    tests/cases/lane_floorplan_chains.targets; do \
	  if $(lane_check_floorplan) --targets $$targets > $(lane_build)/check_floorplan_bad.log 2>&1; then \
	    echo "$$targets passed"; exit 1; \
	  fi; \
	  grep -q '^FAIL$$' $(lane_build)/check_floorplan_bad.log || { cat $(lane_build)/check_floorplan_bad.log; exit 1; }; \
	  echo "$$targets fails as it must"; \
	done
