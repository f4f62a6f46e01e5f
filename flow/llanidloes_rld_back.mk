PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
OPENROAD ?= openroad
THREADS ?= 4
ROUTE_THREADS ?= 12

TOP_BUILD ?= build/llanidloes_rld
TOP_FLOW := flow/llanidloes_rld
TOP_COMMON := flow/common.tcl $(TOP_FLOW)/settings.tcl
TOP_FUNC_SDC := constraints/llanidloes_rld.func.sdc
TOP_SHIFT_SDC := constraints/llanidloes_rld.shift.sdc
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The back end times and streams the partition as routed, so it reads the
# partition's own views and GDS rather than the abstract of its placement.
CHANNEL_BUILD ?= build/rld_channel
TOP_ROUTED_LEF := $(CHANNEL_BUILD)/views/rld_channel.lef
TOP_ROUTED_VIEWS := $(TOP_ROUTED_LEF) $(foreach corner,slow fast typical,$(CHANNEL_BUILD)/views/rld_channel_$(corner).lib)
TOP_ROUTED_GDS := $(CHANNEL_BUILD)/6_final.gds

.PHONY: cts-top route-top final-top top-back-inputs
.DELETE_ON_ERROR:

cts-top: $(TOP_BUILD)/5_1_cts.odb
route-top: $(TOP_BUILD)/5_2_route.odb
final-top: $(TOP_BUILD)/6_final.gds

# As in flow/llanidloes_rld.mk, a stage depends on a stamp of its inputs'
# hashes, which is rewritten only when they change. Every stamp from the
# tree on hashes the routed partition's views, so they are built first: in
# a parallel make from an empty build folder, the top's placement (on the
# placed partition's views) ended before the partition's route, and the
# tree's stamp found no routed view.
top-back-inputs: $(TOP_ROUTED_VIEWS)

define top_back_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(4) BUILD_DIR=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) CHANNEL_LEF=$(TOP_ROUTED_LEF) THREADS=$(3) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(3) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

# clock trunk, local trees and post-tree repair
$(TOP_BUILD)/5_1_cts.stamp: $(TOP_BUILD)/4_place.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/cts.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/5_1_cts.stamp
	$(call top_back_openroad,cts,5_1_cts,$(THREADS))

# global route with its repair
$(TOP_BUILD)/5_2_global_route.stamp: $(TOP_BUILD)/5_1_cts.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/global_route.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/5_2_global_route.odb: $(TOP_BUILD)/5_2_global_route.stamp
	$(call top_back_openroad,global_route,5_2_global_route,$(THREADS))

# detailed route
# The detailed router's result depends on its thread count, so the stamp
# records it.
$(TOP_BUILD)/5_2_route.stamp: $(TOP_BUILD)/5_2_global_route.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/detail_route.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.stamp
	$(call top_back_openroad,detail_route,5_2_route,$(ROUTE_THREADS))

# fill and extraction of the routed top
$(TOP_BUILD)/5_3_fill.stamp: $(TOP_BUILD)/5_2_route.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/finish.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/5_3_fill.stamp
	$(call top_back_openroad,finish,5_3_fill,$(THREADS),FINISH_SOURCE=5_2_route.odb FINISH_TARGET=5_3_fill)

# An ECO stage that stops on a pin without an access point (DRT-1231) ends
# with exit code 3 after listing the instance in its .access file, and runs
# again from its source, up to four times (flow/llanidloes_rld/eco_common.tcl).
# $(1) script, $(2) log name, $(3) target, $(4) environment
define top_eco_openroad
	@mkdir -p $(TOP_BUILD)/logs
	@rm -f $(basename $(3)).access
	@for attempt in 1 2 3 4; do \
	  $(4) ECO_TARGET=$(3) BUILD_DIR=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) CHANNEL_LEF=$(TOP_ROUTED_LEF) THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1; \
	  status=$$?; \
	  cp $(TOP_BUILD)/logs/$(2).log $(TOP_BUILD)/logs/$(2).attempt$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; fi; \
	  echo "$(2): run $$attempt stopped on a pin without an access point, running again"; \
	done; \
	tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1
endef

# hold repair on the extracted top, functional then shift mode, each with
# an incremental route
$(TOP_BUILD)/6_1_eco_func.stamp: $(TOP_BUILD)/5_3_fill.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_BUILD)/5_3_fill.spef $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/trunk_balance.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/6_1_eco_func.odb: $(TOP_BUILD)/6_1_eco_func.stamp
	$(call top_eco_openroad,eco,6_1_eco_func,$@,MODE=func ECO_SOURCE=$(TOP_BUILD)/5_3_fill.odb)

$(TOP_BUILD)/6_2_eco_shift.stamp: $(TOP_BUILD)/6_1_eco_func.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_BUILD)/6_1_eco_func.spef $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_COMMON) $(TOP_SHIFT_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/6_2_eco_shift.odb: $(TOP_BUILD)/6_2_eco_shift.stamp
	$(call top_eco_openroad,eco,6_2_eco_shift,$@,MODE=shift ECO_SOURCE=$(TOP_BUILD)/6_1_eco_func.odb)

# slew repair with the scan nets free
$(TOP_BUILD)/6_3_eco_electrical.stamp: $(TOP_BUILD)/6_2_eco_shift.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_BUILD)/6_2_eco_shift.spef $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/eco_electrical.tcl $(TOP_FLOW)/eco_common.tcl \
	  $(TOP_FLOW)/trunk_balance.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/6_3_eco_electrical.odb: $(TOP_BUILD)/6_3_eco_electrical.stamp
	$(call top_eco_openroad,eco_electrical,6_3_eco_electrical,$@,ECO_SOURCE=$(TOP_BUILD)/6_2_eco_shift.odb)

# functional hold once more, on the electrical ECO's extracted result
$(TOP_BUILD)/6_4_eco_hold.stamp: $(TOP_BUILD)/6_3_eco_electrical.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_BUILD)/6_3_eco_electrical.spef $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_common.tcl \
	  $(TOP_FLOW)/trunk_balance.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/6_4_eco_hold.odb: $(TOP_BUILD)/6_4_eco_hold.stamp
	$(call top_eco_openroad,eco_hold,6_4_eco_hold,$@,ECO_SOURCE=$(TOP_BUILD)/6_3_eco_electrical.odb)

# shift hold once more, after the trims of the last two stages, and a
# repeater on the ring_clk pin's net; the functional setup at SS of the
# same database first, which limits the hold buffers. After each run of
# the ECO, setup_check.tcl times the functional setup at SS of its routed
# and extracted result: exit code 4 lists the endpoints below 0 ps in the
# stage's .hold_off file, and the ECO runs again from its source with
# those endpoints held, up to three runs in all; a run that still leaves
# one fails the stage. Within each run, a route that stops on a pin
# without an access point (exit code 3) runs again, as in top_eco_openroad.
SHIFT_HOLD_BASE := $(TOP_BUILD)/6_5_eco_shift_hold
SHIFT_HOLD_ENV := BUILD_DIR=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) CHANNEL_LEF=$(TOP_ROUTED_LEF) \
  ECO_SOURCE=$(TOP_BUILD)/6_4_eco_hold.odb GUARD_FILE=$(SHIFT_HOLD_BASE).guard HOLD_OFF_FILE=$(SHIFT_HOLD_BASE).hold_off

$(TOP_BUILD)/6_5_eco_shift_hold.stamp: $(TOP_BUILD)/6_4_eco_hold.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_BUILD)/6_4_eco_hold.spef $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/eco_shift_hold.tcl $(TOP_FLOW)/eco_common.tcl \
	  $(TOP_FLOW)/setup_guard.tcl $(TOP_FLOW)/setup_check.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	  --note threads=$(ROUTE_THREADS)

$(TOP_BUILD)/6_5_eco_shift_hold.odb: $(TOP_BUILD)/6_5_eco_shift_hold.stamp
	$(call top_back_openroad,setup_guard,6_5_setup_guard,$(THREADS),ECO_SOURCE=$(TOP_BUILD)/6_4_eco_hold.odb GUARD_FILE=$(SHIFT_HOLD_BASE).guard)
	@rm -f $(SHIFT_HOLD_BASE).access $(SHIFT_HOLD_BASE).hold_off
	@log=$(TOP_BUILD)/logs/6_5_eco_shift_hold; \
	for run in 1 2 3; do \
	  for attempt in 1 2 3 4; do \
	    $(SHIFT_HOLD_ENV) ECO_TARGET=$@ THREADS=$(ROUTE_THREADS) \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(TOP_FLOW)/eco_shift_hold.tcl > $$log.log 2>&1; \
	    status=$$?; \
	    cp $$log.log $$log.run$$run.attempt$$attempt.log; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -n 30 $$log.log; exit 1; fi; \
	    echo "6_5_eco_shift_hold: run $$run, attempt $$attempt stopped on a pin without an access point, running again"; \
	  done; \
	  $(SHIFT_HOLD_ENV) CHECK_DB=$@ THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(TOP_FLOW)/setup_check.tcl > $${log}_check.log 2>&1; \
	  status=$$?; \
	  cp $${log}_check.log $${log}_check.run$$run.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 4 ]; then tail -n 30 $${log}_check.log; exit 1; fi; \
	  echo "6_5_eco_shift_hold: run $$run left functional setup at SS below 0 ps (listed in $(SHIFT_HOLD_BASE).hold_off)"; \
	done; \
	grep '^setup check' $${log}_check.log; exit 1

# final database, netlist, parasitics and reports
$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/6_5_eco_shift_hold.odb top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_ROUTED_VIEWS) $(TOP_FLOW)/finish.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	$(call top_back_openroad,finish,6_final,$(THREADS),FINISH_SOURCE=6_5_eco_shift_hold.odb FINISH_TARGET=6_final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# stream-out, with the partition's routed GDS and the kit's cells
# The fakeram has a LEF and no layout, so its cell stays empty, as the kit's
# own flow allows.
$(TOP_BUILD)/6_final.gds.stamp: $(TOP_BUILD)/6_final.def $(TOP_ROUTED_GDS) top-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $(TOP_BUILD)/6_final.def $(TOP_ROUTED_GDS) $(TOP_ROUTED_LEF) $(TOP_FLOW)/gds.py

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.gds.stamp
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/gds.py $(TOP_BUILD)/6_final.def $@ --top llanidloes_rld \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_ROUTED_LEF) \
	  --cells $(foreach flavour,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --block rld_channel=$(TOP_ROUTED_GDS) --allow-empty 'fakeram.*' \
	  > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }
