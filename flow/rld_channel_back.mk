PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
OPENROAD ?= openroad
THREADS ?= 4

CHANNEL_BUILD ?= build/rld_channel
CHANNEL_FLOW := flow/rld_channel
CHANNEL_COMMON := flow/common.tcl $(CHANNEL_FLOW)/settings.tcl
CHANNEL_FUNC_SDC := constraints/rld_channel.func.sdc
CHANNEL_SHIFT_SDC := constraints/rld_channel.shift.sdc
CHANNEL_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHANNEL_VIEWS := $(CHANNEL_BUILD)/views

.PHONY: cts-channel route-channel final-channel eco-channel views-channel channel-back-inputs
.DELETE_ON_ERROR:

cts-channel: $(CHANNEL_BUILD)/5_1_cts.odb
route-channel: $(CHANNEL_BUILD)/5_2_route.odb
final-channel: $(CHANNEL_BUILD)/6_final.gds
eco-channel: $(CHANNEL_BUILD)/6_1_eco.done
views-channel: $(CHANNEL_VIEWS)/rld_channel.lef $(foreach corner,slow fast typical,$(CHANNEL_VIEWS)/rld_channel_$(corner).lib)

# As in flow/rld_channel.mk, a stage depends on a stamp of its inputs'
# hashes, which is rewritten only when they change.
channel-back-inputs:

define channel_back_openroad
	@mkdir -p $(CHANNEL_BUILD)/logs
	$(3) BUILD_DIR=$(CHANNEL_BUILD) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  $(CHANNEL_FLOW)/$(1).tcl > $(CHANNEL_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/$(2).log; exit 1; }
endef

# clock tree and post-tree repair
$(CHANNEL_BUILD)/5_1_cts.stamp: $(CHANNEL_BUILD)/4_place.odb channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/cts.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/5_1_cts.odb: $(CHANNEL_BUILD)/5_1_cts.stamp
	$(call channel_back_openroad,cts,5_1_cts)

# global and detailed routing
$(CHANNEL_BUILD)/5_2_route.stamp: $(CHANNEL_BUILD)/5_1_cts.odb channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/route.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC) --note threads=$(THREADS)

$(CHANNEL_BUILD)/5_2_route.odb: $(CHANNEL_BUILD)/5_2_route.stamp
	$(call channel_back_openroad,route,5_2_route)

# fill, final database, extraction
$(CHANNEL_BUILD)/6_final.stamp: $(CHANNEL_BUILD)/5_2_route.odb channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/finish.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/6_final.odb: $(CHANNEL_BUILD)/6_final.stamp
	$(call channel_back_openroad,finish,6_final)

# The DEF, netlist and SPEF come with the database.
$(CHANNEL_BUILD)/6_final.def $(CHANNEL_BUILD)/6_final.spef: $(CHANNEL_BUILD)/6_final.odb

# stream-out
$(CHANNEL_BUILD)/6_final.gds.stamp: $(CHANNEL_BUILD)/6_final.def channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/gds.py

define channel_gds
	$(KLAYOUT_PYTHON) $(CHANNEL_FLOW)/gds.py $(CHANNEL_BUILD)/6_final.def $(CHANNEL_BUILD)/6_final.gds --top rld_channel \
	  --lef $(CHANNEL_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R,$(CHANNEL_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --cells $(foreach flavour,L R,$(CHANNEL_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  > $(CHANNEL_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/$(1).log; exit 1; }
endef

$(CHANNEL_BUILD)/6_final.gds: $(CHANNEL_BUILD)/6_final.gds.stamp
	$(call channel_gds,6_final_gds)

# shift-mode hold ECO
# It starts from a copy of the final database and its SPEF, taken only when
# the final stage has run again, and leaves its result in the 6_final files
# that sign-off reads. The GDS stamp is rewritten for the new DEF ahead of
# the stream-out, so that final-channel finds the GDS current.
$(CHANNEL_BUILD)/6_final_pre_eco.odb: $(CHANNEL_BUILD)/6_final.stamp | $(CHANNEL_BUILD)/6_final.odb
	cp $(CHANNEL_BUILD)/6_final.odb $@
	cp $(CHANNEL_BUILD)/6_final.spef $(CHANNEL_BUILD)/6_final_pre_eco.spef

$(CHANNEL_BUILD)/6_1_eco.stamp: $(CHANNEL_BUILD)/6_final_pre_eco.odb channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_BUILD)/6_final_pre_eco.spef $(CHANNEL_FLOW)/eco.tcl $(CHANNEL_COMMON) $(CHANNEL_SHIFT_SDC) --note threads=$(THREADS)

# A run that stops on a pin without an access point ends with exit code 3
# after listing the instance in 6_1_eco.access, and runs again from its
# source, up to four times. The list is removed before the first run.
$(CHANNEL_BUILD)/6_1_eco.odb: $(CHANNEL_BUILD)/6_1_eco.stamp
	@mkdir -p $(CHANNEL_BUILD)/logs
	@rm -f $(CHANNEL_BUILD)/6_1_eco.access
	@for attempt in 1 2 3 4; do \
	  BUILD_DIR=$(CHANNEL_BUILD) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    $(CHANNEL_FLOW)/eco.tcl > $(CHANNEL_BUILD)/logs/6_1_eco.log 2>&1; \
	  status=$$?; \
	  cp $(CHANNEL_BUILD)/logs/6_1_eco.log $(CHANNEL_BUILD)/logs/6_1_eco.attempt$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 30 $(CHANNEL_BUILD)/logs/6_1_eco.log; exit 1; fi; \
	  echo "6_1_eco: run $$attempt stopped on a pin without an access point, running again"; \
	done; \
	tail -n 30 $(CHANNEL_BUILD)/logs/6_1_eco.log; exit 1

# The finish after the ECO is redone when the content of its script or SDC
# changes, as every other stage is: with the files themselves as
# prerequisites, a new checkout's dates ran it again.
$(CHANNEL_BUILD)/6_1_eco_finish.stamp: $(CHANNEL_BUILD)/6_1_eco.odb channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/eco_finish.tcl $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/6_1_eco.done: $(CHANNEL_BUILD)/6_1_eco_finish.stamp
	$(call channel_back_openroad,eco_finish,6_1_eco_finish)
	+@$(PYTHON) flow/stamp.py $(CHANNEL_BUILD)/6_final.gds.stamp $(CHANNEL_BUILD)/6_final.def $(CHANNEL_FLOW)/gds.py
	$(call channel_gds,6_1_eco_gds)
	touch $@

# abstract and timing models, one corner a session
# The shift ECO rewrites the final database in place, so the views wait for
# it: in a parallel make they were otherwise written from the database
# before the ECO.
$(CHANNEL_VIEWS)/views.stamp: $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/6_final.spef $(CHANNEL_BUILD)/6_1_eco.done channel-back-inputs
	+@$(PYTHON) flow/stamp.py $@ $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/6_final.spef \
	  $(CHANNEL_FLOW)/views.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC) constraints/rld_channel.clock_pins.sdc

$(CHANNEL_VIEWS)/rld_channel_%.lib: $(CHANNEL_VIEWS)/views.stamp
	$(call channel_back_openroad,views,views_$*,CORNER=$*)

$(CHANNEL_VIEWS)/rld_channel.lef: $(CHANNEL_VIEWS)/rld_channel_typical.lib
