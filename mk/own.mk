OWN_DIR := build/own
OWN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_KIT := $(FLOW_HOME)/platforms/asap7/verilog
OWN_CELLS := $(OWN_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_MODELS := $(OWN_DIR)/fakeram_256x128.v $(OWN_DIR)/fakeram_256x64.v
OWN_BENCH := tests/four_state.sv
OWN_TIMEOUT := 120
OWN_VT_MIX_ODB ?= build/sgs/3_place.odb

.PHONY: four-state vt-mix reset-outputs

# icarus rejects the edge-sensitive path in the fakeram specify blocks, which
# carry only zero delays and placeholder checks, so the block is dropped
$(OWN_DIR)/fakeram_%.v: $(OWN_KIT)/fakeram_%.v
	@mkdir -p $(@D)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

# icarus 13 cannot elaborate some of the RTL's packed-array selects and enum
# assignments, so it simulates the design as yosys elaborates it, without assertions
OWN_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(OWN_DIR)/sgs_elaborated.v: $(OWN_RTL) mk/own.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(OWN_DIR)/elaborate.log -p "read_liberty -lib $(OWN_LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_liberty -lib $(OWN_LIBERTY)/fakeram_256x128.lib; read_liberty -lib $(OWN_LIBERTY)/fakeram_256x64.lib; \
	  read_slang --ignore-assertions --top sgs $(OWN_RTL); hierarchy -check -top sgs; proc; bwmuxmap; opt_clean; \
	  write_verilog -noattr $@" > /dev/null

$(OWN_DIR)/four_state.vvp: $(OWN_BENCH) $(OWN_MODELS) $(OWN_CELLS) $(OWN_DIR)/sgs_elaborated.v
	@mkdir -p $(@D)
	iverilog -g2012 -s sgs_four_state -o $@ \
	  $(OWN_BENCH) $(OWN_MODELS) $(OWN_CELLS) $(OWN_DIR)/sgs_elaborated.v > $(OWN_DIR)/four_state_build.log 2>&1 \
	  || { grep -v -e 'sorry: ifnone' -e 'constant selects' $(OWN_DIR)/four_state_build.log | head -40; \
	       tail -n 1 $(OWN_DIR)/four_state_build.log; rm -f $@; exit 1; }

four-state: $(OWN_DIR)/four_state.vvp
	@timeout $(OWN_TIMEOUT) vvp -n $< > $(OWN_DIR)/four_state.log 2>&1; \
	code=$$?; \
	grep -E '^(ERROR|FOUR-STATE|FATAL)' $(OWN_DIR)/four_state.log; \
	if [ $$code -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $(OWN_DIR)/four_state.log \
	  || grep -q -E '^(ERROR|FATAL|FOUR-STATE FAIL)' $(OWN_DIR)/four_state.log; then \
	  echo "four-state: FAIL (exit $$code, $(OWN_DIR)/four_state.log)"; exit 1; \
	fi

vt-mix: $(OWN_VT_MIX_ODB)
	@mkdir -p $(OWN_DIR)
	@OWN_VT_MIX_ODB=$(OWN_VT_MIX_ODB) openroad -exit -no_init scripts/check_vt_mix.tcl > $(OWN_DIR)/vt_mix.log 2>&1; \
	code=$$?; \
	grep -E '^(SLVT|LVT|RVT|check_vt_mix)' $(OWN_DIR)/vt_mix.log; \
	if [ $$code -ne 0 ] || ! tail -n 1 $(OWN_DIR)/vt_mix.log | grep -q '^check_vt_mix: PASS'; then exit 1; fi

OWN_RESET_NETLIST ?= build/sgs/synth.v

reset-outputs: $(OWN_RESET_NETLIST)
	@mkdir -p $(OWN_DIR)
	@OWN_RESET_NETLIST=$(OWN_RESET_NETLIST) sta -no_init -no_splash -exit scripts/check_reset_outputs.tcl > $(OWN_DIR)/reset_outputs.log 2>&1; \
	code=$$?; \
	grep -E '^([a-z_]+ +[0-9]+ startpoints|check_reset_outputs)' $(OWN_DIR)/reset_outputs.log; \
	if [ $$code -ne 0 ] || ! tail -n 1 $(OWN_DIR)/reset_outputs.log | grep -q '^check_reset_outputs: PASS'; then exit 1; fi
