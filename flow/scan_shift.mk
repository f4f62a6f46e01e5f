PYTHON ?= python3
THREADS ?= 4
CHANNEL_BUILD ?= build/rld_channel
TOP_BUILD ?= build/llanidloes_rld
CHANNEL_CHAINS ?= $(CHANNEL_BUILD)/reports/scan_chains.txt
TOP_CHAINS ?= $(TOP_BUILD)/reports/scan_chains.txt
SCAN_SHIFT_BUILD ?= build/scan_shift

.PHONY: scan-shift-channel scan-shift-top scan-shift-top-placed

# The routed netlists come from eco-channel and final-top. They are not
# prerequisites, so that a check never starts hours of back end, and the
# script fails on a netlist that is missing.
scan-shift-channel:
	$(PYTHON) scripts/scan_shift.py --level rld_channel $(CHANNEL_BUILD)/6_final.v \
	  --report rld_channel=$(CHANNEL_CHAINS) \
	  --jobs $(THREADS) --build $(SCAN_SHIFT_BUILD)/rld_channel

# the partition's netlist stands in for each of its copies, so every chain is shifted end to end
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level llanidloes_rld $(TOP_BUILD)/6_final.v $(CHANNEL_BUILD)/6_final.v \
	  --report llanidloes_rld=$(TOP_CHAINS) --report rld_channel=$(CHANNEL_CHAINS) \
	  --jobs $(THREADS) --build $(SCAN_SHIFT_BUILD)/llanidloes_rld

# the placed top with the routed partition, for a top that has no route yet
scan-shift-top-placed:
	$(PYTHON) scripts/scan_shift.py --level llanidloes_rld $(TOP_BUILD)/4_place.v $(CHANNEL_BUILD)/6_final.v \
	  --report llanidloes_rld=$(TOP_CHAINS) --report rld_channel=$(CHANNEL_CHAINS) \
	  --jobs $(THREADS) --build $(SCAN_SHIFT_BUILD)/llanidloes_rld_placed
