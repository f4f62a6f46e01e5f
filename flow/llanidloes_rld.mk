PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4

TOP_BUILD ?= build/llanidloes_rld
TOP_FLOW := flow/llanidloes_rld
TOP_COMMON := flow/common.tcl $(TOP_FLOW)/settings.tcl
TOP_FUNC_SDC := constraints/llanidloes_rld.func.sdc
SCAN_FLOW := flow/rld_channel

# the partition's placed database, made by flow/rld_channel.mk
CHANNEL_BUILD ?= build/rld_channel
TOP_CHANNEL_DB := $(CHANNEL_BUILD)/4_place.odb
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/rld_channel.lef $(foreach corner,slow fast typical,$(TOP_ABSTRACT)/rld_channel_$(corner).lib)

.PHONY: abstract-channel synth-top floorplan-top place-top report-top top-inputs
.DELETE_ON_ERROR:

abstract-channel: $(TOP_BUILD)/abstract.done
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.reported
report-top: $(TOP_BUILD)/4_place.reported

# Each stage runs again only when the hashes of its inputs change: the
# stamp is rewritten, and so dated anew, only when its content differs.
top-inputs:

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(3) BUILD_DIR=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

# partition views, one openroad session each
$(TOP_BUILD)/abstract.stamp: $(TOP_CHANNEL_DB) top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_FLOW)/abstract.tcl $(TOP_COMMON) constraints/rld_channel.func.sdc

$(TOP_BUILD)/abstract.done: $(TOP_BUILD)/abstract.stamp
	$(call top_openroad,$(TOP_FLOW)/abstract.tcl,abstract_lef,VIEW=lef)
	$(call top_openroad,$(TOP_FLOW)/abstract.tcl,abstract_slow,VIEW=slow)
	$(call top_openroad,$(TOP_FLOW)/abstract.tcl,abstract_fast,VIEW=fast)
	$(call top_openroad,$(TOP_FLOW)/abstract.tcl,abstract_typical,VIEW=typical)
	@touch $@

$(TOP_VIEWS): $(TOP_BUILD)/abstract.done

# synthesis, with the partitions as black boxes
$(TOP_BUILD)/1_synth.stamp: top-inputs
	+@$(PYTHON) flow/stamp.py $@ --rtl llanidloes_rld --stop rld_channel flow/synth.tcl flow/common.tcl flow/rtl_files.py

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	DESIGN=llanidloes_rld BUILD_DIR=$(TOP_BUILD) $(YOSYS) -c flow/synth.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/synth_report.py $@ --top llanidloes_rld | tee $(TOP_BUILD)/reports/1_synth_units.txt

# floorplan and power grid
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) top-inputs
	+@$(PYTHON) flow/stamp.py $@ $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(TOP_ABSTRACT)/rld_channel.figures \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call top_openroad,$(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_openroad,$(TOP_FLOW)/pdn.tcl,3_pdn)

# scan and placement
# The partition's scan scripts serve the top too, with its settings.
$(TOP_BUILD)/4_1_scan_swap.stamp: $(TOP_BUILD)/3_pdn.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(SCAN_FLOW)/scan_swap.tcl $(TOP_COMMON)

$(TOP_BUILD)/4_1_scan_swap.odb: $(TOP_BUILD)/4_1_scan_swap.stamp
	$(call top_openroad,$(SCAN_FLOW)/scan_swap.tcl,4_1_scan_swap,FLOW_SETTINGS=$(TOP_FLOW)/settings.tcl)

$(TOP_BUILD)/4_2_global_place.stamp: $(TOP_BUILD)/4_1_scan_swap.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_VIEWS) $(TOP_FLOW)/global_place.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/4_2_global_place.odb: $(TOP_BUILD)/4_2_global_place.stamp
	$(call top_openroad,$(TOP_FLOW)/global_place.tcl,4_2_global_place)

$(TOP_BUILD)/4_3_scan_stitch.stamp: $(TOP_BUILD)/4_2_global_place.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_VIEWS) $(SCAN_FLOW)/scan_stitch.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/4_3_scan_stitch.odb: $(TOP_BUILD)/4_3_scan_stitch.stamp
	$(call top_openroad,$(SCAN_FLOW)/scan_stitch.tcl,4_3_scan_stitch,FLOW_SETTINGS=$(TOP_FLOW)/settings.tcl)

$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/4_3_scan_stitch.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_VIEWS) $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call top_openroad,$(TOP_FLOW)/place.tcl,4_place)

# timing at the slow corner, the grid's drop and the floorplan's targets
$(TOP_BUILD)/4_place.report.stamp: $(TOP_BUILD)/4_place.odb top-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(TOP_VIEWS) $(TOP_ABSTRACT)/rld_channel_typical.power_mw \
	  $(TOP_FLOW)/report.tcl $(TOP_FLOW)/ir.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) scripts/check_floorplan.py

$(TOP_BUILD)/4_place.reported: $(TOP_BUILD)/4_place.report.stamp
	$(call top_openroad,$(TOP_FLOW)/report.tcl,4_place_report)
	$(call top_openroad,$(TOP_FLOW)/ir.tcl,4_place_ir)
	@touch $@

# The top's four chains hold about 3,400 flops each against the plan's 1,750,
# so this check fails until the top shrinks; it is kept apart from the stage
# so that the later stages can run, and its miss is listed as pending.
.PHONY: check-top
check-top: $(TOP_BUILD)/4_place.reported
	$(PYTHON) scripts/check_floorplan.py --level llanidloes_rld --odb $(TOP_BUILD)/4_place.odb > $(TOP_BUILD)/reports/4_place_floorplan.txt; \
	  status=$$?; cat $(TOP_BUILD)/reports/4_place_floorplan.txt; exit $$status
