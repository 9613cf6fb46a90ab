# build/ is an ordinary folder in CI and a link to a cache folder on a work machine
SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all test ci ci-function ci-early ci-floorplan ci-bench signoff clean

all: place

-include $(sort $(wildcard mk/*.mk))

# checks that run on every landing
test: ci

ci: ci-function four-state ci-flow ci-early ci-floorplan vt-mix reset-outputs ci-bench

# the crossing checks, the sustained run at 2, 4 and 8 lanes, and the twelve
# runs at 4 and 8 lanes, whose walker and credit logic sign-off never builds
ci-bench:
	$(MAKE) bench-crossing
	$(MAKE) bench-lanes
	$(MAKE) bench-lanes-all

ci-function:
	$(SIGNOFF) run signoff/sgs.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,record --out build/signoff/ci-function

ci-early: build/sgs/3_place.odb
	$(SIGNOFF) run signoff/sgs.toml -j $(SIGNOFF_JOBS) --early build/sgs/3_place.odb --out build/signoff/ci-early

ci-floorplan: build/sgs/3_place.odb
	openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# whole sign-off from a clean checkout; the clock check reads the parasitics
# that the views extract from the final database, since a routed database
# has no global route for an estimate
signoff: gds
	@failed=""; \
	for target in "scan-shift SHIFT_ODB=build/sgs/final.odb SHIFT_CHAINS=build/sgs/scan_chains_cts.txt" \
	  four-state reset-outputs "vt-mix OWN_VT_MIX_ODB=build/sgs/final.odb" views "clock-check CLOCK_CHECK_SPEF=build/sgs/views/sgs_ss.spef" \
	  utilization model-agreement \
	  pair-timing pair-drc; do \
	  $(MAKE) $$target || failed="$$failed $${target%% *}"; \
	done; \
	$(SIGNOFF) run signoff/sgs.toml -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/sgs build/signoff build/tb build/model
