TB_DIR := build/tb
TB_TOP := sgs_tb
TB_FILES := tb/sgs_tb_pkg.sv tb/sgs_tb_memory.sv tb/sgs_tb.sv
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TB_RTL)),)
TB_RTL := $(wildcard rtl/*.sv)
endif
TB_KIT := $(FLOW_HOME)/platforms/asap7/verilog
TB_CELLS := $(TB_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RUNS := test=workload test=misses test=straddle test=arith test=frames test=ring \
  test=resets test=errors test=groups test=set_pressure test=base test=main_reset
TB_PERIOD_NS := 0.943
TB_TIMEOUT := 60
TB_JOBS := 2

# the kit's fakeram models OR each write into the old word, so the bench uses copies that overwrite
$(TB_DIR)/models/%.v: $(TB_KIT)/%.v
	@mkdir -p $(@D)
	sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $< > $@

TB_MODELS := $(TB_DIR)/models/fakeram_256x128.v $(TB_DIR)/models/fakeram_256x64.v

TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j $(TB_JOBS) --top-module $(TB_TOP) -o Vsgs_tb

$(TB_DIR)/obj/Vsgs_tb: $(TB_RTL) $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --Mdir $(@D) $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

# sign-off builds the design at its own LANES, so the other lane counts are builds of their own
$(TB_DIR)/lanes%/obj/Vsgs_tb: $(TB_RTL) $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(TB_DIR)/lanes$*
	$(TB_VERILATOR) -DBENCH_LANES=$* --Mdir $(@D) $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) \
	  > $(TB_DIR)/lanes$*/build.log 2>&1 || { tail -30 $(TB_DIR)/lanes$*/build.log; exit 1; }

# the counter crossing checks name signals inside the design, which no netlist keeps
TB_CROSSING := tb/sgs_tb_crossing.sv

$(TB_DIR)/crossing/obj/Vsgs_tb: $(TB_RTL) $(TB_FILES) $(TB_CROSSING) $(TB_MODELS)
	@mkdir -p $(TB_DIR)/crossing
	$(TB_VERILATOR) -DCROSSING_CHECK --Mdir $(@D) $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) $(TB_CROSSING) \
	  > $(TB_DIR)/crossing/build.log 2>&1 || { tail -30 $(TB_DIR)/crossing/build.log; exit 1; }

# Runs every run of $(2) on each bench folder of $(1). A run is its plusargs without the plus
# signs, joined by + (test=workload+queries=120).
define tb_run_all
@failed=0; \
for bench in $(1); do \
  for run in $(2); do \
    log=$$bench/run.$$(echo $$run | tr '=+' '_,').log; \
    args=$$(echo $$run | sed -E 's/(^|\+)/ +/g'); \
    timeout $(TB_TIMEOUT) $$bench/obj/Vsgs_tb +verilator+seed+1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
    code=$$?; \
    last=$$(grep -v -E '^(FIGURE |- |$$)' $$log | tail -1); \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
      echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
    else \
      echo "FAIL  $$run  ($$log)"; grep -m 5 -E 'ERROR|BENCH FAIL|%Error|%Fatal' $$log; failed=1; \
    fi; \
  done; \
done; \
exit $$failed
endef

.PHONY: bench-build bench-local bench-lanes bench-lanes-all bench-crossing
bench-build: $(TB_DIR)/obj/Vsgs_tb

bench-local: bench-build
	$(call tb_run_all,$(TB_DIR),$(TB_RUNS))

# the sustained run at every lane count that the specification allows
TB_LANES := 4 8

bench-lanes: $(TB_DIR)/obj/Vsgs_tb $(foreach lanes,$(TB_LANES),$(TB_DIR)/lanes$(lanes)/obj/Vsgs_tb)
	$(call tb_run_all,$(TB_DIR) $(foreach lanes,$(TB_LANES),$(TB_DIR)/lanes$(lanes)),test=workload+queries=120)

# the twelve runs at the other lane counts, whose walker and credit logic sign-off never simulates
bench-lanes-all: $(foreach lanes,$(TB_LANES),$(TB_DIR)/lanes$(lanes)/obj/Vsgs_tb)
	$(call tb_run_all,$(foreach lanes,$(TB_LANES),$(TB_DIR)/lanes$(lanes)),$(TB_RUNS))

bench-crossing: $(TB_DIR)/crossing/obj/Vsgs_tb
	$(call tb_run_all,$(TB_DIR)/crossing,test=crossing $(TB_RUNS))
