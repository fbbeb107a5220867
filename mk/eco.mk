# Stages on a level's detailed-routed database. Each one reads 5_2_route.odb and writes it back, so the
# flow's fill, final, GDS and views steps take the last one's result:
# - the routing ECO (lane only, flow/tical_lane/route_eco.tcl);
# - the threshold recovery (lane only, flow/tical_lane/vt_recover.tcl);
# - the threshold ECO (flow/vt_eco.tcl), which mends slew, setup and hold by threshold swaps alone, so
#   that no wire moves;
# - the timing ECO (flow/timing_eco.tcl), which repairs slew, setup and hold by sizing and buffering and
#   routes the changed nets again, and then the threshold ECO once more;
# - at the top, the cal_clk trim of the SRAMs by threshold swaps (flow/tical_top/cal_clk_trim.tcl).
#
# The chain is one step for make (post_route below). The router's database is kept as
# 5_2_route_router.odb, and a stamp holds the digests of every script and setting of the chain, the
# router's database and the chain's result. The chain runs again only when one of them changes: from the
# kept database when a script or setting changed, from the new one when the router wrote a new one. The
# stamp names each script by its path, and a stamp written in another checkout never matches. While the
# chain runs, 5_2_post_route.started lists the digest of each database that it has written, so that a
# chain that was stopped starts again from the router's database, not from a stage's.
timing_eco_script := $(CURDIR)/flow/timing_eco.tcl
timing_eco_parasitics := $(CURDIR)/flow/timing_eco_parasitics.tcl
vt_eco_script := $(CURDIR)/flow/vt_eco.tcl
eco_scripts := $(timing_eco_script) $(timing_eco_parasitics) $(vt_eco_script) $(CURDIR)/flow/vt_twins.tcl \
	$(CURDIR)/mk/eco.mk

# The threshold ECO and the top's timing ECO run on four threads, as in their trials; the lane's timing
# ECO routes on eight, like its routing ECO (mk/lane.mk).
timing_eco_cores := 4

# Neither level's timing ECO has a trial that routed clean and met every limit (runs/timing_eco.rst,
# runs/cal_clk_skew.rst): at the lane, buffering the wire-bound slew nets that the threshold ECO leaves
# did not route back into the coefficient bank's capture band; at the top, hanging an SRAM one cal_clk
# stage lower (flow/tical_top/cal_clk_rehang.tcl) took the skew under 100 ps but left the SRAM 20.9 ps
# ahead of its flops, against the 40 ps asked, and two router shorts. So each runs only with
# LANE_TIMING_ECO=1 or TOP_TIMING_ECO=1. The threshold ECO moves no wire and runs by default.
LANE_TIMING_ECO ?= 0
TOP_TIMING_ECO ?= 0
LANE_VT_ECO ?= 1
TOP_VT_ECO ?= 1

# post_route: build folder, the level's scripts and settings, the make targets of its stages in order
define post_route
	cd $(1)/results && stamp=5_2_post_route.sha256 && \
	if [ -f $$stamp ] && sha256sum $(eco_scripts) $(2) 5_2_route_router.odb 5_2_route.odb 2> /dev/null | cmp -s - $$stamp; then \
	  echo "post_route: $(1)/results/5_2_route.odb is up to date"; \
	else \
	  digest=$$(sha256sum 5_2_route.odb | cut -d' ' -f1) && \
	  if [ -f 5_2_route_router.odb ] && { grep -q "^$$digest  5_2_route.odb$$" $$stamp 2> /dev/null || \
	      grep -qx "$$digest" 5_2_post_route.started 2> /dev/null; }; then \
	    cp 5_2_route_router.odb 5_2_route.odb; \
	  else \
	    cp 5_2_route.odb 5_2_route_router.odb; \
	  fi && \
	  rm -f $$stamp && \
	  sha256sum 5_2_route.odb | cut -d' ' -f1 > 5_2_post_route.started && \
	  for target in $(3); do \
	    $(MAKE) -C $(CURDIR) --no-print-directory $$target || exit 1; \
	    sha256sum 5_2_route.odb | cut -d' ' -f1 >> 5_2_post_route.started; \
	  done && \
	  sha256sum $(eco_scripts) $(2) 5_2_route_router.odb 5_2_route.odb > $$stamp && \
	  rm -f 5_2_post_route.started; \
	fi
endef

# timing_eco: build folder, flow command, 1 to run, threads
define timing_eco
	if [ "$(3)" != 1 ]; then \
	  echo "timing_eco: off, $(1)/results/5_2_route.odb is left as it is"; \
	else \
	  $(2) NUM_CORES=$(4) run RUN_SCRIPT=$(timing_eco_parasitics) RUN_LOG_NAME_STEM=5_2_timing_eco_parasitics && \
	  grep -q '^timing_eco_parasitics: wrote' $(1)/logs/5_2_timing_eco_parasitics.log && \
	  $(2) NUM_CORES=$(4) run RUN_SCRIPT=$(timing_eco_script) RUN_LOG_NAME_STEM=5_2_timing_eco && \
	  grep -q '^timing_eco: wrote 5_2_route.odb' $(1)/logs/5_2_timing_eco.log; \
	fi
endef

# vt_eco: build folder, flow command, 1 to run, name of the run's log
define vt_eco
	if [ "$(3)" != 1 ]; then \
	  echo "vt_eco: off, $(1)/results/5_2_route.odb is left as it is"; \
	else \
	  $(2) NUM_CORES=$(timing_eco_cores) ECO_SPEF=5_2_vt_eco.spef run RUN_SCRIPT=$(timing_eco_parasitics) \
	    RUN_LOG_NAME_STEM=$(4)_parasitics && \
	  grep -q '^timing_eco_parasitics: wrote 5_2_vt_eco.spef' $(1)/logs/$(4)_parasitics.log && \
	  $(2) NUM_CORES=$(timing_eco_cores) run RUN_SCRIPT=$(vt_eco_script) RUN_LOG_NAME_STEM=$(4) && \
	  grep -Eq '^vt_eco: (wrote 5_2_route.odb|nothing swapped)' $(1)/logs/$(4).log; \
	fi
endef
