VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_PARASITICS ?= extract
VIEWS_THREADS ?= 2
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_INPUTS := $(VIEWS_ODB) flow/platform.tcl flow/views_min.tcl constraints/sgs_func.sdc constraints/sgs_ports.tcl
# each corner's model and its early model (flow/views_min.tcl)
VIEWS_LIBS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/sgs_$(corner).lib $(VIEWS_DIR)/sgs_$(corner)_min.lib)
VIEWS_SPEFS := $(VIEWS_DIR)/sgs_ss.spef $(VIEWS_DIR)/sgs_tt.spef $(VIEWS_DIR)/sgs_ff.spef

export VIEWS_ODB VIEWS_DIR VIEWS_PARASITICS VIEWS_THREADS

# one views session, which fails on a tool error or an unmatched name
define views_openroad
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2)"
	@$(1) openroad -exit -no_init -threads $(VIEWS_THREADS) $(3) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(2).log; exit 1; }
	@if grep -E '^Error|\[ERROR' $(VIEWS_LOGS)/$(2).log; then exit 1; fi
	@if grep -E '$(FLOW_UNMATCHED)' $(VIEWS_LOGS)/$(2).log; then echo "views: $(2) read a constraint that matches nothing"; exit 1; fi
endef

.PHONY: views model-agreement

views: $(VIEWS_LIBS) $(VIEWS_DIR)/sgs.lef $(VIEWS_DIR)/sgs.v $(VIEWS_SPEFS) $(VIEWS_DIR)/sgs.pins

# the slow corner's session also writes the abstract, the netlist and the
# parasitics that the other corners read
$(VIEWS_DIR)/sgs_ss.lib $(VIEWS_DIR)/sgs_ss_min.lib $(VIEWS_DIR)/sgs.lef $(VIEWS_DIR)/sgs.v $(VIEWS_SPEFS) &: $(VIEWS_INPUTS) flow/views.tcl
	$(call views_openroad,VIEWS_CORNER=ss,views_ss,flow/views.tcl)

$(VIEWS_DIR)/sgs_tt.lib $(VIEWS_DIR)/sgs_tt_min.lib &: $(VIEWS_DIR)/sgs_tt.spef $(VIEWS_INPUTS) flow/views.tcl
	$(call views_openroad,VIEWS_CORNER=tt,views_tt,flow/views.tcl)

$(VIEWS_DIR)/sgs_ff.lib $(VIEWS_DIR)/sgs_ff_min.lib &: $(VIEWS_DIR)/sgs_ff.spef $(VIEWS_INPUTS) flow/views.tcl
	$(call views_openroad,VIEWS_CORNER=ff,views_ff,flow/views.tcl)

$(VIEWS_DIR)/sgs.pins: $(VIEWS_ODB) flow/pin_order.tcl
	$(call views_openroad,,pin_order,flow/pin_order.tcl)

model-agreement: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_ODB) scripts/check_model_agreement.tcl
	@mkdir -p $(VIEWS_LOGS)
	@openroad -exit -no_init scripts/check_model_agreement.tcl > $(VIEWS_LOGS)/model_agreement.log 2>&1; \
	code=$$?; \
	sed -n '/^slack of each port arc/,$$p' $(VIEWS_LOGS)/model_agreement.log; \
	if [ $$code -ne 0 ] || ! tail -n 1 $(VIEWS_LOGS)/model_agreement.log | grep -q '^check_model_agreement: PASS'; then exit 1; fi
