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

$(TB_DIR)/obj/Vsgs_tb: $(TB_RTL) $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  -j $(TB_JOBS) --top-module $(TB_TOP) --Mdir $(TB_DIR)/obj -o Vsgs_tb \
	  $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

.PHONY: bench-build bench-local
bench-build: $(TB_DIR)/obj/Vsgs_tb

bench-local: bench-build
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/run.$$(echo $$run | tr '=+ ' '_,_').log; \
	  args=$$(echo $$run | sed -E 's/(^| )/\1+/g'); \
	  timeout $(TB_TIMEOUT) $(TB_DIR)/obj/Vsgs_tb +verilator+seed+1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -E '^(FIGURE |- |$$)' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; grep -m 5 -E 'ERROR|BENCH FAIL|%Error|%Fatal' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
