measure_build := build/measure
measure_odb_python = openroad -python -no_init -exit
measure_python ?= python3

# every STA session of these targets runs on this many threads
measure_threads ?= 2

# routed databases, netlists and parasitics of each level, from the flow or from a sign-off run, which
# extracts each corner apart
LANE_ODB ?= build/tical_lane/results/6_final.odb
LANE_NETLIST ?= build/tical_lane/results/6_final.v
LANE_SPEF ?= build/tical_lane/results/6_final.spef
TOP_ODB ?= build/tical_top/results/6_final.odb
TOP_NETLIST ?= build/tical_top/results/6_final.v
TOP_SPEF ?= build/tical_top/results/6_final.spef
LANE_SPEF_SS ?= $(LANE_SPEF)
LANE_SPEF_TT ?= $(LANE_SPEF)
LANE_SPEF_FF ?= $(LANE_SPEF)
TOP_SPEF_SS ?= $(TOP_SPEF)
TOP_SPEF_TT ?= $(TOP_SPEF)
TOP_SPEF_FF ?= $(TOP_SPEF)
LANE_LIB_SS ?= build/tical_lane/views/tical_lane_slow.lib
LANE_LIB_TT ?= build/tical_lane/views/tical_lane_typical.lib
LANE_LIB_FF ?= build/tical_lane/views/tical_lane_fast.lib

top_lanes := 0 1 2 3 4 5 6 7
top_ports := $(foreach lane,$(top_lanes),corr_data_$(lane))
flat_design = --top tical_top --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) \
	--spef $(TOP_SPEF_$(1)) --block tical_lane=$(LANE_SPEF_$(1))

# Every script of a target runs, and the target fails after the last one if any of them failed.
# measure_run: log name, command
define measure_run
	$(2) > $(measure_build)/$(1).log 2> $(measure_build)/$(1).err; status=$$?; \
	  grep -v '^\(OpenROAD\|Features\|This program\|Components of\)' $(measure_build)/$(1).log; \
	  [ $$status -eq 0 ] || failed="$$failed $(1)"
endef

# measure_bad: log name, command; passes only when the command ends in the script's own FAIL
define measure_bad
	@if $(2) > $(measure_build)/$(1).log 2> $(measure_build)/$(1).err; then \
	  echo "$(1): passed on a bad input"; exit 1; \
	fi; \
	tail -n 1 $(measure_build)/$(1).log | grep -qx FAIL || { cat $(measure_build)/$(1).log $(measure_build)/$(1).err; exit 1; }; \
	grep '^FAIL ' $(measure_build)/$(1).log | head -n 3; \
	echo "$(1): fails as it must"
endef

.PHONY: measure-lane measure-top flat-timing measure-lane-bad measure-top-bad flat-timing-bad measure-bad

measure-lane:
	mkdir -p $(measure_build)
	@failed=""; \
	$(call measure_run,lane_utilization,$(measure_odb_python) scripts/utilization.py --odb $(LANE_ODB) --target 62); \
	$(call measure_run,lane_slvt,$(measure_odb_python) scripts/slvt_share.py --odb $(LANE_ODB)); \
	$(call measure_run,lane_clocks,$(measure_python) scripts/clock_insertion.py --name lane_clocks --threads $(measure_threads) --top tical_lane \
	  --netlist $(LANE_NETLIST) --spef $(LANE_SPEF_SS) --clocks "rx_clk rx_hclk cal_clk ring_clk"); \
	$(call measure_run,lane_hold,$(measure_odb_python) scripts/hold_account.py --name lane_hold --threads $(measure_threads) --odb $(LANE_ODB) \
	  --netlist $(LANE_NETLIST) --spef SS=$(LANE_SPEF_SS) --spef TT=$(LANE_SPEF_TT) --spef FF=$(LANE_SPEF_FF) \
	  --sdc constraints/tical_lane.sdc --sdc 'constraints/tical_lane_{mode}.sdc' --corner SS --corner TT --corner FF); \
	if [ -n "$$failed" ]; then echo "measure-lane failed:$$failed"; exit 1; fi

measure-top:
	mkdir -p $(measure_build)
	@failed=""; \
	$(call measure_run,top_utilization,$(measure_odb_python) scripts/utilization.py --odb $(TOP_ODB) --partition tical_lane); \
	$(call measure_run,top_slvt,$(measure_odb_python) scripts/slvt_share.py --odb $(TOP_ODB)); \
	$(call measure_run,top_hold,$(measure_odb_python) scripts/hold_account.py --name top_hold --threads $(measure_threads) --odb $(TOP_ODB) \
	  --netlist $(TOP_NETLIST) --spef SS=$(TOP_SPEF_SS) --spef TT=$(TOP_SPEF_TT) --spef FF=$(TOP_SPEF_FF) \
	  --sdc constraints/tical_top.sdc --sdc 'constraints/tical_top_{mode}.sdc' \
	  --view SS=$(LANE_LIB_SS) --view TT=$(LANE_LIB_TT) --view FF=$(LANE_LIB_FF) --corner SS --corner TT --corner FF); \
	if [ -n "$$failed" ]; then echo "measure-top failed:$$failed"; exit 1; fi

# both levels at once: the lane's netlist under each of the eight instances, with its parasitics at each path
flat-timing:
	mkdir -p $(measure_build)
	@failed=""; \
	$(call measure_run,flat_clocks,$(measure_python) scripts/clock_insertion.py --name flat_clocks --threads $(measure_threads) $(call flat_design,SS) \
	  --clocks "rx_clk_* rx_hclk_* cal_clk ring_clk" --judge-cal); \
	$(call measure_run,flat_timing_SS,$(measure_python) scripts/flat_timing.py --name flat --threads $(measure_threads) $(call flat_design,SS) --corner SS \
	  --sdc constraints/tical_top.sdc --sdc 'constraints/tical_top_{mode}.sdc' --corr "$(top_ports)" --partition-crossings); \
	$(call measure_run,flat_timing_TT,$(measure_python) scripts/flat_timing.py --name flat --threads $(measure_threads) $(call flat_design,TT) --corner TT \
	  --sdc constraints/tical_top.sdc --sdc 'constraints/tical_top_{mode}.sdc' --corr "$(top_ports)" --partition-crossings); \
	$(call measure_run,flat_timing_FF,$(measure_python) scripts/flat_timing.py --name flat --threads $(measure_threads) $(call flat_design,FF) --corner FF \
	  --sdc constraints/tical_top.sdc --sdc 'constraints/tical_top_{mode}.sdc' --corr "$(top_ports)" --partition-crossings); \
	if [ -n "$$failed" ]; then echo "flat-timing failed:$$failed"; exit 1; fi

# bad inputs, each of which must end in the script's own FAIL
measure_cases := $(measure_build)/cases

$(measure_cases)/%.odb: tests/cases/measure_%.def scripts/case_odb.tcl
	mkdir -p $(measure_cases)
	CASE_DEF=$< CASE_ODB=$@ openroad -no_init -exit scripts/case_odb.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

measure-lane-bad: $(measure_cases)/lane_bad.odb
	$(call measure_bad,cases/lane_utilization,$(measure_odb_python) scripts/utilization.py --odb $< --target 62)
	$(call measure_bad,cases/lane_slvt,$(measure_odb_python) scripts/slvt_share.py --odb $<)
	$(call measure_bad,cases/lane_hold,$(measure_odb_python) scripts/hold_account.py --name cases/lane_hold \
	  --threads $(measure_threads) --odb $< --netlist tests/cases/measure_lane_bad.v --sdc tests/cases/measure_hold_bad.sdc \
	  --corner SS --corner FF)
	$(call measure_bad,cases/lane_clocks,$(measure_python) scripts/clock_insertion.py --name cases/lane_clocks --threads $(measure_threads) \
	  --top measure_clocks_bad --netlist tests/cases/measure_clocks_bad.v --clocks "rx_clk rx_hclk cal_clk")
	$(call measure_bad,cases/lane_missing,$(measure_odb_python) scripts/slvt_share.py --odb $(measure_cases)/missing.odb)

measure-top-bad: $(measure_cases)/top_bad.odb
	$(call measure_bad,cases/top_channels,$(measure_odb_python) scripts/utilization.py --odb $< --partition fakeram7_128x64)

flat-timing-bad:
	mkdir -p $(measure_cases)
	$(call measure_bad,cases/flat_timing,$(measure_python) scripts/flat_timing.py --name cases/flat_timing --mode func --threads $(measure_threads) \
	  --top measure_clocks_bad --netlist tests/cases/measure_clocks_bad.v --sdc tests/cases/measure_timing_bad.sdc)
	$(call measure_bad,cases/flat_shift,$(measure_python) scripts/flat_timing.py --name cases/flat_shift --mode shift \
	  --threads $(measure_threads) --top measure_shift_bad --netlist tests/cases/measure_shift_bad.v \
	  --sdc tests/cases/measure_shift_bad.sdc --check hold)
	$(call measure_bad,cases/flat_broken,$(measure_python) scripts/flat_timing.py --name cases/flat_broken --mode func --threads $(measure_threads) \
	  --top measure_clocks_bad --netlist tests/cases/measure_clocks_bad.v --spef tests/cases/measure_broken.spef \
	  --sdc tests/cases/measure_timing_bad.sdc)

measure-bad: measure-lane-bad measure-top-bad flat-timing-bad
