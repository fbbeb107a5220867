SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include mk/eco.mk
include mk/lane.mk
include mk/top.mk
include mk/verify.mk
include mk/scan.mk
include mk/measure.mk
include mk/handoff.mk

.PHONY: help test ci-sim ci-lane ci-top ci-checks test-model test-bench lane-early top-early signoff-lock signoff

help:
	@echo "make test        the checks that CI runs"
	@echo "make lane-place  the lane partition through global placement"
	@echo "make top-place   the top through global placement"
	@echo "make signoff     both levels to GDS, the sign-off command on each and the project's own checks"

# reference model
test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# bench and sources, both levels
test-bench:
	signoff run signoff/tical_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top_bench
	signoff run signoff/tical_lane.toml --only lock,design,bench,coverage -j 6 --out build/signoff/ci_lane_bench

signoff-lock:
	signoff lock

# early sign-off of each level: constraints in every mode and corner, and the lane's taps
lane-early:
	signoff run signoff/tical_lane.toml --early build/tical_lane/results/3_place.odb --out build/signoff/ci_lane_early

top-early:
	signoff run signoff/tical_top.toml --early build/tical_top/results/1_synth.v --out build/signoff/ci_top_early

# continuous integration: simulation beside the lane's placement, then the top on the lane's views
ci-sim:
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory test-bench
	$(MAKE) --no-print-directory ci-checks

# the project's own checks, each on its bad input too
ci-checks:
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck-bad
	$(MAKE) --no-print-directory measure-lane-bad
	$(MAKE) --no-print-directory measure-top-bad
	$(MAKE) --no-print-directory flat-timing-bad
	$(MAKE) --no-print-directory quiet-start-bad

ci-lane:
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory lane-check-floorplan
	$(MAKE) --no-print-directory lane-check-floorplan-bad
	$(MAKE) --no-print-directory lane-early
	$(MAKE) --no-print-directory lane-place-netlist
	$(MAKE) --no-print-directory scan-shift-lane LANE_NETLIST=build/tical_lane/results/3_place.v
	$(MAKE) --no-print-directory scan-shift-lane-bad LANE_NETLIST=build/tical_lane/results/3_place.v

ci-top: ci-lane
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-early

test:
	signoff lock
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-sim ci-top

# Every level from RTL to GDS, the sign-off command on each level with its figures recorded in
# runs/signoff.csv, the project's own checks and the delivery (scripts/make_signoff.sh, which says how
# the steps run side by side). It takes hours.
signoff:
	MAKE="$(MAKE)" bash scripts/make_signoff.sh
