verify_build := build/verify
verify_python ?= python3

.PHONY: reset-xcheck reset-xcheck-bad

# four-state reset check of the top and of the lane alone
reset-xcheck:
	$(verify_python) scripts/reset_xcheck.py --build $(verify_build)/reset_xcheck

# The lane registers with the sticky commit_rejected flag left without its reset must fail at both
# levels on an unknown output, not on a compile error or a missing file.
reset-xcheck-bad:
	mkdir -p $(verify_build)
	if $(verify_python) scripts/reset_xcheck.py --build $(verify_build)/reset_xcheck_bad \
	    --replace rtl/tical_lane_regs.sv=tests/cases/reset_lane_regs_sticky.sv > $(verify_build)/reset_xcheck_bad.log 2>&1; then \
	  cat $(verify_build)/reset_xcheck_bad.log; echo "the bad case passed"; exit 1; \
	fi
	for level in top lane; do \
	  grep -q "^$$level: .* unknown" $(verify_build)/reset_xcheck_bad.log && grep -q "^$$level: FAIL" $(verify_build)/reset_xcheck_bad.log \
	    || { cat $(verify_build)/reset_xcheck_bad.log; echo "$$level did not fail on an unknown output"; exit 1; }; \
	done
	grep -q '^FAIL$$' $(verify_build)/reset_xcheck_bad.log
	if grep -q 'cannot run' $(verify_build)/reset_xcheck_bad.log; then cat $(verify_build)/reset_xcheck_bad.log; exit 1; fi
	echo "tests/cases/reset_lane_regs_sticky.sv fails as it must"

# The quiet start run with a ring node whose frame bit resets to 1 must fail on the ring word that the
# node shows during its reset, which no packet explains.
quiet_start_bad := $(verify_build)/quiet_start_bad
quiet_start_files := $(shell $(verify_python) -c "import json; d = json.load(open('designs/tical_top.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: quiet-start-bad

quiet-start-bad:
	mkdir -p $(quiet_start_bad)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module tical_tb --Mdir $(quiet_start_bad) -o bench -j $(THREADS) \
	  -Itb -Irtl sim/fakeram7_128x64.sv \
	  $(subst rtl/tical_ring_node.sv,tests/cases/ring_node_frame_in_reset.sv,$(quiet_start_files)) \
	  > $(quiet_start_bad)/build.log 2>&1 || { tail -20 $(quiet_start_bad)/build.log; exit 1; }
	$(quiet_start_bad)/bench +test=reset_min +quiet_start +verilator+rand+reset+2 +verilator+seed+5 +period_ns=1 \
	  > $(quiet_start_bad)/run.log 2>&1 || true
	grep -q "before any packet was sent" $(quiet_start_bad)/run.log && grep -q "^BENCH FAIL" $(quiet_start_bad)/run.log \
	  || { tail -20 $(quiet_start_bad)/run.log; echo "the bad ring node passed the quiet start run"; exit 1; }
	echo "tests/cases/ring_node_frame_in_reset.sv fails as it must"
