MODEL_DIR := build/murphi
MODEL_SOURCE := model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-tools

model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --version

# generate, compile and run one verifier; a timeout or any error fails the target
define model_run
rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(2)
$(MODEL_CC) $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1)
timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || { grep -v 'thread [0-9]*:' $(MODEL_DIR)/$(1).log | tail -n 80; echo "$(1): error or no finish within $(MODEL_TIMEOUT) s"; exit 1; }
grep -q 'No error found' $(MODEL_DIR)/$(1).log
grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | sed 's/^/$(1): /'
endef

model: model-tools
	mkdir -p $(MODEL_DIR)
	$(call model_run,messages,$(MODEL_SOURCE)/messages.m)
	sed -e 's/^  EVENT_LIMIT: 4;/  EVENT_LIMIT: 3;/' -e 's/^  CREDIT_COUNT: 1;/  CREDIT_COUNT: 2;/' \
	  $(MODEL_SOURCE)/messages.m > $(MODEL_DIR)/messages_credits.m
	grep -q '^  EVENT_LIMIT: 3;' $(MODEL_DIR)/messages_credits.m
	grep -q '^  CREDIT_COUNT: 2;' $(MODEL_DIR)/messages_credits.m
	$(call model_run,messages_credits,$(MODEL_DIR)/messages_credits.m)
	$(call model_run,bank_pipeline,$(MODEL_SOURCE)/bank_pipeline.m)
