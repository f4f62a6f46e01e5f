PYTHON ?= python3
CHANNEL_BUILD ?= build/rld_channel
TOP_BUILD ?= build/llanidloes_rld

.PHONY: scan-shift-channel scan-shift-top

scan-shift-channel: place-channel
	$(PYTHON) scripts/scan_shift.py --level rld_channel $(CHANNEL_BUILD)/4_place.v \
	  --report rld_channel=$(CHANNEL_BUILD)/reports/scan_chains.txt

# the partition's netlist stands in for its macro, so every chain is shifted end to end
scan-shift-top: place-top place-channel
	$(PYTHON) scripts/scan_shift.py --level llanidloes_rld $(TOP_BUILD)/4_place.v $(CHANNEL_BUILD)/4_place.v \
	  --report llanidloes_rld=$(TOP_BUILD)/reports/scan_chains.txt \
	  --report rld_channel=$(CHANNEL_BUILD)/reports/scan_chains.txt
