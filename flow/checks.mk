PYTHON ?= python3
THREADS ?= 4
TOP_BUILD ?= build/llanidloes_rld
CHANNEL_BUILD ?= build/rld_channel
CHANNEL_CONSTRAINTS ?= constraints
CHECKS_DIR ?= build/checks/$(notdir $(TOP_BUILD))

PROJECT_CHECKS := clock-report level-metrics-channel level-metrics-top flat-timing \
  scan-shift-channel scan-shift-top x-check gate-check

.PHONY: project-checks $(addprefix project-check-,$(PROJECT_CHECKS))

# The checks run one after another on the final databases, each to the end
# even when an earlier one has failed, and every check leaves a verdict.
project-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.verdict
	@status=0; \
	$(MAKE) --no-print-directory -j1 -k $(addprefix project-check-,$(PROJECT_CHECKS)) \
	  TOP_BUILD=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) CHANNEL_CONSTRAINTS=$(CHANNEL_CONSTRAINTS) \
	  CHECKS_DIR=$(CHECKS_DIR) || status=1; \
	echo "project checks of $(TOP_BUILD) and $(CHANNEL_BUILD):"; \
	for check in $(PROJECT_CHECKS); do \
	  if [ -f $(CHECKS_DIR)/$$check.verdict ]; then cat $(CHECKS_DIR)/$$check.verdict; \
	  else echo "  $$check FAIL (no verdict)"; status=1; fi; \
	  grep -q ' PASS$$' $(CHECKS_DIR)/$$check.verdict 2>/dev/null || status=1; \
	done; \
	exit $$status

# $(1) the check, $(2) its command
define project_check
	@mkdir -p $(CHECKS_DIR)
	@echo "project-checks: $(1)"
	@set -o pipefail; \
	$(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "  $(1) PASS" > $(CHECKS_DIR)/$(1).verdict; \
	else echo "  $(1) FAIL (exit $$status, $(CHECKS_DIR)/$(1).log)" > $(CHECKS_DIR)/$(1).verdict; fi; \
	exit $$status
endef

project-check-clock-report:
	$(call project_check,clock-report,$(PYTHON) scripts/clock_report.py \
	  --odb $(TOP_BUILD)/6_final.odb --spef $(TOP_BUILD)/6_final.spef \
	  --channel-odb $(CHANNEL_BUILD)/6_final.odb --channel-spef $(CHANNEL_BUILD)/6_final.spef \
	  --channel-lef $(CHANNEL_BUILD)/views/rld_channel.lef --stages)

project-check-level-metrics-channel:
	$(call project_check,level-metrics-channel,$(PYTHON) scripts/level_metrics.py --level rld_channel \
	  --odb $(CHANNEL_BUILD)/6_final.odb --report $(CHECKS_DIR)/level_metrics_rld_channel.txt)

project-check-level-metrics-top:
	$(call project_check,level-metrics-top,$(PYTHON) scripts/level_metrics.py --level llanidloes_rld \
	  --odb $(TOP_BUILD)/6_final.odb --partition-odb $(CHANNEL_BUILD)/6_final.odb \
	  --report $(CHECKS_DIR)/level_metrics_llanidloes_rld.txt)

project-check-flat-timing:
	$(call project_check,flat-timing,$(PYTHON) scripts/flat_timing.py \
	  --top-build $(TOP_BUILD) --channel-build $(CHANNEL_BUILD) --channel-constraints $(CHANNEL_CONSTRAINTS) \
	  --out $(CHECKS_DIR)/flat_timing --threads $(THREADS))

project-check-scan-shift-channel:
	$(call project_check,scan-shift-channel,$(MAKE) --no-print-directory scan-shift-channel \
	  TOP_BUILD=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) SCAN_SHIFT_BUILD=$(CHECKS_DIR)/scan_shift)

project-check-scan-shift-top:
	$(call project_check,scan-shift-top,$(MAKE) --no-print-directory scan-shift-top \
	  TOP_BUILD=$(TOP_BUILD) CHANNEL_BUILD=$(CHANNEL_BUILD) SCAN_SHIFT_BUILD=$(CHECKS_DIR)/scan_shift)

project-check-x-check:
	$(call project_check,x-check,bash scripts/x_check.sh)

project-check-gate-check:
	$(call project_check,gate-check,bash scripts/gate_check.sh)

# the shift hold ECO stage's own scripts (setup_check.tcl and the hold-off
# limits of eco_shift_hold.tcl), tested on the placed top; a few minutes
.PHONY: setup-check-test
setup-check-test: place-top
	bash scripts/setup_check_test.sh
