PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4

CHANNEL_BUILD ?= build/rld_channel
CHANNEL_FLOW := flow/rld_channel
CHANNEL_COMMON := flow/common.tcl $(CHANNEL_FLOW)/settings.tcl
CHANNEL_FUNC_SDC := constraints/rld_channel.func.sdc
CHANNEL_SHIFT_SDC := constraints/rld_channel.shift.sdc

.PHONY: synth-channel floorplan-channel place-channel channel-inputs
.DELETE_ON_ERROR:

synth-channel: $(CHANNEL_BUILD)/1_synth.v
floorplan-channel: $(CHANNEL_BUILD)/3_pdn.odb
place-channel: $(CHANNEL_BUILD)/4_place.reported

# A stage runs again only when the hashes of its inputs change. Every stamp
# is checked on every run, but rewritten, and so dated anew, only when its
# content differs.
channel-inputs:

define channel_openroad
	@mkdir -p $(CHANNEL_BUILD)/logs
	$(3) BUILD_DIR=$(CHANNEL_BUILD) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  $(CHANNEL_FLOW)/$(1).tcl > $(CHANNEL_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/$(2).log; exit 1; }
endef

# synthesis
$(CHANNEL_BUILD)/1_synth.stamp: channel-inputs
	+@$(PYTHON) flow/stamp.py $@ --rtl rld_channel flow/synth.tcl flow/common.tcl flow/rtl_files.py flow/synth_report.py

$(CHANNEL_BUILD)/1_synth.v: $(CHANNEL_BUILD)/1_synth.stamp
	@mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	DESIGN=rld_channel BUILD_DIR=$(CHANNEL_BUILD) $(YOSYS) -c flow/synth.tcl > $(CHANNEL_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/synth_report.py $@ --top rld_channel | tee $(CHANNEL_BUILD)/reports/1_synth_units.txt

# floorplan and power grid
$(CHANNEL_BUILD)/2_floorplan.stamp: $(CHANNEL_BUILD)/1_synth.v channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/floorplan.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/2_floorplan.odb: $(CHANNEL_BUILD)/2_floorplan.stamp
	$(call channel_openroad,floorplan,2_floorplan)

$(CHANNEL_BUILD)/3_pdn.stamp: $(CHANNEL_BUILD)/2_floorplan.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/pdn.tcl $(CHANNEL_COMMON)

$(CHANNEL_BUILD)/3_pdn.odb: $(CHANNEL_BUILD)/3_pdn.stamp
	$(call channel_openroad,pdn,3_pdn)

# scan and placement
$(CHANNEL_BUILD)/4_1_scan_swap.stamp: $(CHANNEL_BUILD)/3_pdn.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/scan_swap.tcl $(CHANNEL_COMMON)

$(CHANNEL_BUILD)/4_1_scan_swap.odb: $(CHANNEL_BUILD)/4_1_scan_swap.stamp
	$(call channel_openroad,scan_swap,4_1_scan_swap)

$(CHANNEL_BUILD)/4_2_global_place.stamp: $(CHANNEL_BUILD)/4_1_scan_swap.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/global_place.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/4_2_global_place.odb: $(CHANNEL_BUILD)/4_2_global_place.stamp
	$(call channel_openroad,global_place,4_2_global_place)

$(CHANNEL_BUILD)/4_3_scan_stitch.stamp: $(CHANNEL_BUILD)/4_2_global_place.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/scan_stitch.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/4_3_scan_stitch.odb: $(CHANNEL_BUILD)/4_3_scan_stitch.stamp
	$(call channel_openroad,scan_stitch,4_3_scan_stitch)

$(CHANNEL_BUILD)/4_place.stamp: $(CHANNEL_BUILD)/4_3_scan_stitch.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/place.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC)

$(CHANNEL_BUILD)/4_place.odb: $(CHANNEL_BUILD)/4_place.stamp
	$(call channel_openroad,place,4_place)

# reports in both modes
$(CHANNEL_BUILD)/4_place.report.stamp: $(CHANNEL_BUILD)/4_place.odb channel-inputs
	+@$(PYTHON) flow/stamp.py $@ $< $(CHANNEL_FLOW)/report.tcl $(CHANNEL_COMMON) $(CHANNEL_FUNC_SDC) $(CHANNEL_SHIFT_SDC)

$(CHANNEL_BUILD)/4_place.reported: $(CHANNEL_BUILD)/4_place.report.stamp
	$(call channel_openroad,report,4_place_report_func,MODE=func)
	$(call channel_openroad,report,4_place_report_shift,MODE=shift)
	@touch $@
