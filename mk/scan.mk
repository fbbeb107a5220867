LANE_NETLIST ?= build/tical_lane/results/6_final.v
TOP_NETLIST ?= build/tical_top/results/6_final.v
SCAN_THREADS ?= 4

scan_build := build/scan_shift
scan_shift = python3 scripts/scan_shift.py --threads $(SCAN_THREADS)

.PHONY: scan-shift-lane scan-shift-lane-bad scan-shift-top

scan-shift-lane:
	$(scan_shift) --top tical_lane --out $(scan_build)/lane $(LANE_NETLIST)

# each cut chain must fail on its own, every other chain must pass, and nothing else may stop the run
scan-shift-lane-bad:
	@for case in tests/cases/scan_break_lane.txt tests/cases/scan_open_lane.txt; do \
	  out=$(scan_build)/lane_bad_$$(basename $$case .txt); \
	  if $(scan_shift) --top tical_lane --cut $$case --out $$out $(LANE_NETLIST); then \
	    echo "$$case passed"; exit 1; \
	  fi; \
	  chain=$$(awk '/^(tie|open)/ {print $$2}' $$case); \
	  grep -q "^chain $$chain .* FAIL " $$out/scan_shift.log && \
	  test "$$(grep -c '^chain .* PASS$$' $$out/scan_shift.log)" = 7 && \
	  ! grep -q '^error:' $$out/scan_shift.log || { echo "$$case did not fail on chain $$chain alone"; exit 1; }; \
	  echo "$$case fails on chain $$chain as it must"; \
	done
	@case=tests/cases/scan_short_lane.txt; out=$(scan_build)/lane_bad_scan_short_lane; \
	if $(scan_shift) --top tical_lane --cut $$case --out $$out $(LANE_NETLIST); then \
	  echo "$$case passed"; exit 1; \
	fi; \
	grep -q '^error: tical_lane: net .* has 2 drivers' $$out/scan_shift.log || { echo "$$case did not fail on its second driver"; exit 1; }; \
	echo "$$case fails on its second driver as it must"

scan-shift-top:
	$(scan_shift) --top tical_top --sram sim/fakeram7_128x64.sv --out $(scan_build)/top --timeout 1200 \
	  $(TOP_NETLIST) $(LANE_NETLIST)
