FLOW_THREADS ?= 8
# detailed routing scales to more threads than the other stages
FLOW_ROUTE_THREADS ?= 14
FLOW_BUILD ?= build/sgs
FLOW_PERIOD_PS ?= 943
FLOW_PLACE_DENSITY ?= 0.60
# the quad tree of flow/clock_tree_quad.tcl (runs/r16, r17). On r15's scan
# database, through the flow's tree, repair and global-route stages, clk
# arrived at 308.0 to 345.7 ps at SS on the global-route estimate (spread
# 37.7 ps, port registers within 18.2 ps of the mean), with setup at -1.08 ps
# on one endpoint and hold at +2.19 ps after the stage's repair; the tree of
# flow/clock_tree.tcl (FLOW_CLOCK_TREE=own, runs/r15) read 370.2 to 425.4 ps
# and setup -14.04 ps at the same point, and 333.0 to 402.1 ps once routed.
# FLOW_CLOCK_TREE=stock builds the stock builder's tree (runs/r11, r13)
FLOW_CLOCK_TREE ?= quad
# the ECO on the routed block. FLOW_ECO=swap keeps every wire and only swaps
# cells between their LVT, SLVT and RVT twins (flow/eco_swap.tcl);
# FLOW_ECO=reroute runs the two passes of flow/eco.tcl and flow/eco_hold.tcl,
# which add cells and route the whole block again (about five hours a pass
# at 12 threads on r15 in runs/r17, 68 minutes at 8 threads on the quad
# tree in runs/r20); FLOW_ECO=reroute-swap, the default, runs the first of
# those passes and then the swaps. On r19's route the swaps alone left the
# router's three shorts and one slow net, which only the routed pass repairs
FLOW_ECO ?= reroute-swap
FLOW_ECO_DB := $(if $(filter reroute,$(FLOW_ECO)),7_2_eco,7_trim)
FLOW_SWAP_FROM := $(if $(filter reroute-swap,$(FLOW_ECO)),7_1_eco,7_route)
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/platform.tcl flow/load.tcl flow/checks.tcl
FLOW_SDC := constraints/sgs_func.sdc constraints/sgs_ports.tcl

export FLOW_THREADS FLOW_ROUTE_THREADS FLOW_CLOCK_TREE FLOW_ECO_DB FLOW_BUILD FLOW_PERIOD_PS FLOW_PLACE_DENSITY

# a stage fails when its SDC names an object that does not exist
FLOW_UNMATCHED := STA-0(349|351|354|361|363|366|471)

# run one OpenROAD stage: log, time, and fail on a tool error or an unmatched name
define flow_openroad
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(or $(2),$(1))"
	@/usr/bin/time -f "$(or $(2),$(1)): %e s, %M kB" -o $(FLOW_LOGS)/$(or $(2),$(1)).time \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/$(1).tcl > $(FLOW_LOGS)/$(or $(2),$(1)).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/$(or $(2),$(1)).log; exit 1; }
	@if grep -E '^Error|\[ERROR' $(FLOW_LOGS)/$(or $(2),$(1)).log; then exit 1; fi
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/$(or $(2),$(1)).log; then echo "flow: $(or $(2),$(1)) read a constraint that matches nothing"; exit 1; fi
	@cat $(FLOW_LOGS)/$(or $(2),$(1)).time
endef

.PHONY: synth floorplan place scan cts groute route eco gds flow-report ci-flow

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
ci-flow: $(FLOW_BUILD)/3_place.odb
scan: $(FLOW_BUILD)/4_scan.odb
cts: $(FLOW_BUILD)/5_cts.odb
groute: $(FLOW_BUILD)/6_groute.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/$(FLOW_ECO_DB).odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/synth.v: flow/synth.tcl flow/platform.tcl design.json $(FLOW_RTL)
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: synth"
	@FLOW_RTL="$(FLOW_RTL)" TMPDIR=/tmp /usr/bin/time -f "synth: %e s, %M kB" -o $(FLOW_LOGS)/synth.time \
	  yosys -q -c flow/synth.tcl -l $(FLOW_LOGS)/synth.log > /dev/null \
	  || { tail -n 20 $(FLOW_LOGS)/synth.log; exit 1; }
	@cat $(FLOW_LOGS)/synth.time
	@grep -E " cells$$" $(FLOW_BUILD)/synth_stat.txt

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call flow_openroad,floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl flow/stack_trim.tcl $(FLOW_COMMON)
	$(call flow_openroad,pdn)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call flow_openroad,place)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_place.odb flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call flow_openroad,scan)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_scan.odb flow/cts.tcl flow/cts_repair.tcl flow/clock_tree.tcl flow/clock_tree_base.tcl flow/clock_tree_quad.tcl flow/clock_trim.tcl flow/scan_order.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	$(call flow_openroad,cts)
	$(call flow_openroad,cts_repair)

$(FLOW_BUILD)/6_groute.odb: $(FLOW_BUILD)/5_cts.odb flow/groute.tcl flow/hold_fix.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	$(call flow_openroad,groute)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_groute.odb flow/droute.tcl flow/platform.tcl
	$(call flow_openroad,droute)

# the ECO that keeps the routing: extraction in a session of its own, then
# the swaps
$(FLOW_BUILD)/7_swap.odb: export FLOW_ECO_FROM := $(FLOW_SWAP_FROM)
$(FLOW_BUILD)/7_swap.odb: export FLOW_SWAP_TO := 7_swap
$(FLOW_BUILD)/7_swap.odb: export FLOW_SWAP_CLOCK := 1
$(FLOW_BUILD)/7_swap.odb: $(FLOW_BUILD)/$(FLOW_SWAP_FROM).odb flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_report.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	$(call flow_openroad,eco_extract)
	$(call flow_openroad,eco_swap)
	$(call flow_openroad,eco_report)
	@grep -E '^(worst slack|tns|eco_report)' $(FLOW_LOGS)/eco_report.log

# the trim pass: the swaps again, without the clock step, in a session that
# reads the SDC after the first pass's clock step. The port budgets count
# from the register nearest the mean clock arrival, which that step moves
# (runs/r27: input hold at FF -5.72 ps and idxw_ready setup -6.49 ps after
# the first pass, in a session of their own)
$(FLOW_BUILD)/7_trim.odb: export FLOW_ECO_FROM := 7_swap
$(FLOW_BUILD)/7_trim.odb: export FLOW_SWAP_TO := 7_trim
$(FLOW_BUILD)/7_trim.odb: export FLOW_SWAP_CLOCK := 0
$(FLOW_BUILD)/7_trim.odb: $(FLOW_BUILD)/7_swap.odb flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_report.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	$(call flow_openroad,eco_extract,trim_extract)
	$(call flow_openroad,eco_swap,trim_swap)
	$(call flow_openroad,eco_report,trim_report)
	@grep -E '^(worst slack|tns|eco_report)' $(FLOW_LOGS)/trim_report.log

# the ECO's first pass: extraction in a session of its own, then slew, setup
# and hold repair and a detailed route of the whole block from its guides;
# where the router stops on a pin without an access point (DRT-1231), that
# pin's net is routed again from the legalized ECO database
$(FLOW_BUILD)/7_1_eco.odb: export FLOW_ECO_FROM := 7_route
$(FLOW_BUILD)/7_1_eco.odb: $(FLOW_BUILD)/7_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_reroute.tcl flow/hold_fix.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	$(call flow_openroad,eco_extract)
	@rm -f $@
	@echo "flow: eco"
	@/usr/bin/time -f "eco: %e s, %M kB" -o $(FLOW_LOGS)/eco.time \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1 \
	  || grep -q 'DRT-1231' $(FLOW_LOGS)/eco.log || { tail -n 20 $(FLOW_LOGS)/eco.log; exit 1; }
	@if grep -E '^Error|\[ERROR' $(FLOW_LOGS)/eco.log | grep -v 'DRT-1231'; then exit 1; fi
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/eco.log; then echo "flow: eco read a constraint that matches nothing"; exit 1; fi
	@if grep -q 'DRT-1231' $(FLOW_LOGS)/eco.log; then $(MAKE) --no-print-directory eco-reroute FLOW_ECO_STAGE=7_1_eco; fi
	@test -f $@ || { echo "flow: the ECO wrote no database"; exit 1; }
	@report=$(FLOW_BUILD)/reports/eco_drc.rpt; \
	if grep -q 'DRT-1231' $(FLOW_LOGS)/eco.log; then report=$(FLOW_BUILD)/reports/7_1_eco_reroute_drc.rpt; fi; \
	test -f $$report || { echo "flow: no route report $$report"; exit 1; }; \
	if grep -q 'violation type' $$report; then \
	  echo "flow: the ECO's route left $$(grep -c 'violation type' $$report) markers ($$report)"; \
	  mv $@ $(FLOW_BUILD)/7_1_eco_markers.odb; exit 1; fi

# the ECO's second pass: slew and hold repair on the first pass's extracted
# routing, and again a detailed route of the whole block from its guides
$(FLOW_BUILD)/7_2_eco.odb: $(FLOW_BUILD)/7_1_eco.odb flow/eco_hold.tcl flow/stack_trim.tcl flow/eco_reroute.tcl flow/hold_fix.tcl flow/slew_fix.tcl flow/corners.tcl flow/platform.tcl flow/checks.tcl $(FLOW_SDC)
	@rm -f $@
	@echo "flow: eco_hold"
	@/usr/bin/time -f "eco_hold: %e s, %M kB" -o $(FLOW_LOGS)/eco_hold.time \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_hold.tcl > $(FLOW_LOGS)/eco_hold.log 2>&1 \
	  || grep -q 'DRT-1231' $(FLOW_LOGS)/eco_hold.log || { tail -n 20 $(FLOW_LOGS)/eco_hold.log; exit 1; }
	@if grep -E '^Error|\[ERROR' $(FLOW_LOGS)/eco_hold.log | grep -v 'DRT-1231'; then exit 1; fi
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/eco_hold.log; then echo "flow: eco_hold read a constraint that matches nothing"; exit 1; fi
	@if grep -q 'DRT-1231' $(FLOW_LOGS)/eco_hold.log; then $(MAKE) --no-print-directory eco-reroute FLOW_ECO_STAGE=7_2_eco; fi
	@test -f $@ || { echo "flow: the ECO's second pass wrote no database"; exit 1; }

# up to three rounds, each freeing the nets that the earlier ones stopped on
FLOW_REROUTE_ROUNDS ?= 3
.PHONY: eco-reroute
eco-reroute:
	@for round in $$(seq 1 $(FLOW_REROUTE_ROUNDS)); do \
	  echo "flow: eco_reroute of $(FLOW_ECO_STAGE), round $$round"; \
	  log=$(FLOW_LOGS)/$(FLOW_ECO_STAGE)_reroute_$$round; \
	  FLOW_ECO_STAGE=$(FLOW_ECO_STAGE) FLOW_REROUTE_ROUND=$$round /usr/bin/time -f "eco_reroute $$round: %e s, %M kB" -o $$log.time \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_reroute.tcl > $$log.log 2>&1; \
	  if grep -q 'DRT-1231' $$log.log; then continue; fi; \
	  if grep -E '^Error|\[ERROR' $$log.log; then exit 1; fi; \
	  if grep -E '$(FLOW_UNMATCHED)' $$log.log; then exit 1; fi; \
	  cat $$log.time; exit 0; \
	done; echo "flow: the ECO's router stopped on pins without access points in every round"; exit 1

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/$(FLOW_ECO_DB).odb flow/final.tcl flow/platform.tcl flow/checks.tcl
	$(call flow_openroad,final)

# the layer map's LEF paths count from the DEF's folder, so the run-time copy
# names them in full, or the stream loses its vias with a warning only
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_KLAYOUT_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
  $(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_KIT)/lef/fakeram_256x128.lef $(FLOW_KIT)/lef/fakeram_256x64.lef
FLOW_CELL_GDS := $(FLOW_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/klayout.lyt: $(FLOW_KIT)/KLayout/asap7.lyt mk/flow.mk
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_KLAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# the SRAMs are abstracts without a layout
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	@echo "flow: gds"
	@GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s, %M kB" -o $(FLOW_LOGS)/gds.time \
	  klayout -zz -rd design_name=sgs -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/gds.log; exit 1; }
	@cat $(FLOW_LOGS)/gds.time

flow-report: $(FLOW_BUILD)/3_place.odb flow/report.tcl
	$(call flow_openroad,report)
	@cat $(FLOW_BUILD)/reports/place_summary.rpt
