PYTHON ?= python3
OPENROAD ?= openroad
THREADS ?= 4

HANDOFF_DIR ?= build/handoff
HANDOFF_CHANNEL_BUILD ?= build/rld_channel
HANDOFF_TOP_BUILD ?= build/llanidloes_rld
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_VIEWS ?= views
HANDOFF_FLOW := flow/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff-views handoff-inputs
.DELETE_ON_ERROR:

# views of a level, $(1)
handoff_files = $(foreach suffix,.gds .lef .v .physical.v .spef .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib),$(HANDOFF_DIR)/$(1)/$(1)$(suffix))
handoff_committed = $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
HANDOFF_CLOCKS := $(HANDOFF_DIR)/llanidloes_rld/llanidloes_rld.clocks.txt

# Every view is checked after the build, both levels before the target fails.
handoff: $(call handoff_files,rld_channel) $(call handoff_files,llanidloes_rld) $(HANDOFF_CLOCKS)
	@status=0; \
	$(PYTHON) scripts/handoff_check.py --level rld_channel $(call handoff_files,rld_channel) || status=1; \
	$(PYTHON) scripts/handoff_check.py --level llanidloes_rld $(call handoff_files,llanidloes_rld) $(HANDOFF_CLOCKS) || status=1; \
	exit $$status

# LEF and Liberty of both levels, the copies that are committed
handoff-views: handoff
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(call handoff_committed,rld_channel) $(call handoff_committed,llanidloes_rld) $(HANDOFF_VIEWS)/
	@status=0; \
	$(PYTHON) scripts/handoff_check.py --level rld_channel $(addprefix $(HANDOFF_VIEWS)/,$(notdir $(call handoff_committed,rld_channel))) || status=1; \
	$(PYTHON) scripts/handoff_check.py --level llanidloes_rld $(addprefix $(HANDOFF_VIEWS)/,$(notdir $(call handoff_committed,llanidloes_rld))) || status=1; \
	exit $$status

# The final databases come from eco-channel and final-top. They are not
# prerequisites, so that the hand-off never starts hours of back end. Each
# level's stamp holds their hashes and fails on a file that is missing.
handoff-inputs:

# $(1) level, $(2) its build folder, $(3) script, $(4) log, $(5) settings
define handoff_openroad
	@mkdir -p $(HANDOFF_DIR)/logs
	$(5) LEVEL=$(1) BUILD_DIR=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) CHANNEL_LEF=$(HANDOFF_DIR)/rld_channel/rld_channel.lef \
	  THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(HANDOFF_FLOW)/$(3).tcl \
	  > $(HANDOFF_DIR)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/logs/$(4).log; exit 1; }
endef

# $(1) level, $(2) its build folder, $(3) further inputs of each timing model
define handoff_level
$(HANDOFF_DIR)/$(1)/handoff.stamp: $(HANDOFF_DIR)/$(1)/$(1).views.sdc handoff-inputs
	+@$(PYTHON) flow/stamp.py $$@ $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.gds $$< \
	  $(HANDOFF_FLOW)/model.tcl $(HANDOFF_FLOW)/abstract.tcl scripts/handoff_liberty.py flow/common.tcl flow/$(1)/settings.tcl

# The timing models read the functional SDC without the ports' driving
# cell, which write_timing_model would count into every arc, and with
# scan_en free so that the scan ports keep their arcs. scan_mode stays at 0,
# because the clock muxes would otherwise join core_clk to the other clocks.
# The partition's clock pins take the edges that the top delivers there.
$(HANDOFF_DIR)/$(1)/$(1).views.sdc: $(HANDOFF_CONSTRAINTS)/$(1).func.sdc $(wildcard $(HANDOFF_CONSTRAINTS)/$(1).clock_pins.sdc)
	@mkdir -p $$(@D)
	grep -Ev '^\s*(set_driving_cell\s|set_case_analysis\s.*scan_en\])' $$< > $$@
	$(if $(wildcard $(HANDOFF_CONSTRAINTS)/$(1).clock_pins.sdc),cat $(HANDOFF_CONSTRAINTS)/$(1).clock_pins.sdc >> $$@)

$(HANDOFF_DIR)/$(1)/$(1).func.sdc $(HANDOFF_DIR)/$(1)/$(1).shift.sdc: $(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_CONSTRAINTS)/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $(2)/6_final.gds $$@

# one extraction, read for every corner
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $(2)/6_final.spef $$@

# abstract and netlists
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v &: $(HANDOFF_DIR)/$(1)/handoff.stamp
	$$(call handoff_openroad,$(1),$(2),abstract,$(1)_abstract)

# timing models, one corner a session
# write_timing_model gives the timing groups of a pin with several related
# clocks (scan_en) in an order that changes from run to run. They are sorted
# by related pin and type, so that a rebuilt model equals the committed one.
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/handoff.stamp $(3)
	$$(call handoff_openroad,$(1),$(2),model,$(1)_$$*,CORNER=$$*)
	$(PYTHON) scripts/handoff_liberty.py $$@
endef

$(eval $(call handoff_level,rld_channel,$(HANDOFF_CHANNEL_BUILD)))

# The top's models take the partition's model of the same corner.
$(eval $(call handoff_level,llanidloes_rld,$(HANDOFF_TOP_BUILD),$(HANDOFF_DIR)/rld_channel/rld_channel_%.lib))

# per-region clock report of the top
# The report gives its own verdict on the plan's clock budget, which the
# project checks judge, so a miss there does not stop the hand-off. A
# report cut short does, by the check of the handoff target.
$(HANDOFF_CLOCKS): scripts/clock_report.py $(HANDOFF_DIR)/llanidloes_rld/handoff.stamp $(HANDOFF_DIR)/rld_channel/handoff.stamp \
  $(HANDOFF_DIR)/rld_channel/rld_channel.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rld_channel/rld_channel_$(corner).lib)
	-$(PYTHON) scripts/clock_report.py --odb $(HANDOFF_TOP_BUILD)/6_final.odb --spef $(HANDOFF_TOP_BUILD)/6_final.spef \
	  --channel-odb $(HANDOFF_CHANNEL_BUILD)/6_final.odb --channel-spef $(HANDOFF_CHANNEL_BUILD)/6_final.spef \
	  --channel-lef $(HANDOFF_DIR)/rld_channel/rld_channel.lef --corners $(HANDOFF_CORNERS) > $@ 2>&1
