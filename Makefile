SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

LEVELS := rld_channel llanidloes_rld

.PHONY: all ci test lock bench early checks cases model signoff handoff clean

all: place-channel place-top

# every landing
ci: lock bench place-channel early checks

lock:
	signoff lock

bench:
	signoff run signoff/rld_channel.toml --only lock,design,bench,mutants
	signoff run signoff/llanidloes_rld.toml --only lock,design,bench,mutants

early: place-channel synth-top
	signoff run signoff/rld_channel.toml --early build/rld_channel/4_place.odb
	signoff run signoff/llanidloes_rld.toml --early build/llanidloes_rld/1_synth.v

checks: place-channel
	$(PYTHON) scripts/check_floorplan.py --level rld_channel
	bash scripts/x_check.sh
	bash scripts/gate_check.sh

cases:
	$(PYTHON) model/gen_cases.py

# hours: every level to GDS, then the whole sign-off and the project's own
# checks, all three run to the end before the target fails
signoff: eco-channel views-channel final-top
	$(MAKE) --no-print-directory handoff
	@status=0; \
	signoff run signoff/rld_channel.toml || status=1; \
	signoff run signoff/llanidloes_rld.toml || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

clean:
	rm -rf build/rld_channel build/llanidloes_rld build/signoff

-include flow/rld_channel.mk
-include flow/rld_channel_back.mk
-include flow/llanidloes_rld.mk
-include flow/llanidloes_rld_back.mk
-include flow/scan_shift.mk
-include flow/reports.mk
-include flow/checks.mk
-include flow/handoff.mk
-include model/murphi/model.mk
