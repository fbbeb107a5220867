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
