PYTHON ?= python3
THREADS ?= 4
TOP_BUILD ?= build/llanidloes_rld
CHANNEL_BUILD ?= build/rld_channel
METRICS_DIR ?= build/metrics/$(notdir $(TOP_BUILD))

.PHONY: flat-timing level-metrics

# the top at both modes and both corners, with the partitions flat and as views
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-build $(TOP_BUILD) --channel-build $(CHANNEL_BUILD) \
	  --out $(METRICS_DIR)/flat_timing --threads $(THREADS)

# Both levels are measured before the target fails, so that one table is
# never hidden by the other's failure.
level-metrics:
	@status=0; \
	$(PYTHON) scripts/level_metrics.py --level rld_channel --odb $(CHANNEL_BUILD)/6_final.odb \
	  --report $(METRICS_DIR)/level_metrics_rld_channel.txt || status=1; \
	$(PYTHON) scripts/level_metrics.py --level llanidloes_rld --odb $(TOP_BUILD)/6_final.odb \
	  --partition-odb $(CHANNEL_BUILD)/6_final.odb --report $(METRICS_DIR)/level_metrics_llanidloes_rld.txt || status=1; \
	exit $$status
