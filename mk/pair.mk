FLOW_BUILD ?= build/sgs
PAIR_VIEWS ?= $(FLOW_BUILD)/views
PAIR_GDS ?= $(FLOW_BUILD)/final.gds
PAIR_LEF ?= $(PAIR_VIEWS)/sgs.lef
PAIR_DIR ?= build/pair
PAIR_THREADS ?= 2
PAIR_CORNERS ?= ss tt ff
PAIR_NETLIST ?= tests/cases/sgs_pair.v
PAIR_VIEW_FILES := $(foreach corner,$(PAIR_CORNERS),$(PAIR_VIEWS)/sgs_$(corner).lib $(PAIR_VIEWS)/sgs_$(corner)_min.lib $(PAIR_VIEWS)/sgs_$(corner).spef) $(PAIR_VIEWS)/sgs.v

# sta's own numbers for a name that matches nothing
PAIR_UNMATCHED := ^Warning (349|351|354|361|363|366|471):

.PHONY: pair-timing pair-drc

# one corner a session, the copies first as Liberty views and then flat
pair-timing: $(PAIR_VIEW_FILES) $(PAIR_NETLIST) constraints/sgs_pair.sdc scripts/pair_timing.tcl flow/platform.tcl
	@mkdir -p $(PAIR_DIR)
	@failed=0; \
	for corner in $(PAIR_CORNERS); do \
	  for run in views flat; do \
	    log=$(PAIR_DIR)/timing_$${corner}_$${run}.log; \
	    PAIR_CORNER=$$corner PAIR_RUN=$$run PAIR_NETLIST=$(PAIR_NETLIST) PAIR_VIEWS=$(PAIR_VIEWS) PAIR_WORK=$(PAIR_DIR) \
	      sta -no_init -no_splash -threads $(PAIR_THREADS) -exit scripts/pair_timing.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -E '^(pair_timing .*(setup|faults|parasitics|reset paths)|Error)' $$log; \
	    if grep -qE '$(PAIR_UNMATCHED)' $$log; then \
	      echo "pair_timing $$corner $$run: a constraint matches nothing"; \
	      failed=1; \
	    fi; \
	    if [ $$code -ne 0 ] || [ "$$(tail -n 1 $$log)" != "pair_timing $$corner $$run: PASS" ]; then \
	      echo "pair_timing $$corner $$run: FAIL ($$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "pair_timing: FAIL"; exit 1; fi; \
	echo "pair_timing: PASS"

pair-drc: $(PAIR_GDS) $(PAIR_LEF) scripts/pair_drc.py
	@mkdir -p $(PAIR_DIR)
	@PAIR_GDS=$(PAIR_GDS) PAIR_LEF=$(PAIR_LEF) PAIR_WORK=$(PAIR_DIR)/drc PAIR_THREADS=$(PAIR_THREADS) \
	  klayout -b -r scripts/pair_drc.py > $(PAIR_DIR)/drc.log 2>&1; \
	code=$$?; \
	grep -E '^pair_drc' $(PAIR_DIR)/drc.log || tail -n 20 $(PAIR_DIR)/drc.log; \
	if [ $$code -ne 0 ] || [ "$$(tail -n 1 $(PAIR_DIR)/drc.log)" != "pair_drc: PASS" ]; then exit 1; fi
