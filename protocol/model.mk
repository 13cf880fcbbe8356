# model checking of the any-hit protocol and the bank's commit pipeline.
# runs outside CI. each model must finish within five minutes.

RUMUR ?= rumur
MODEL_DIR := $(BUILD)/protocol
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := anyhit_messages commit_pipeline

.PHONY: model model-faults rumur-install

rumur-install:
	@command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)

model: rumur-install
	@for name in $(MODELS); do \
	  sh protocol/check.sh $(MODEL_DIR) protocol/$$name.m $$name $(MODEL_THREADS) $(MODEL_TIMEOUT) pass || exit 1; \
	done

# each fault of the first plan, and a late duplicate, must be found
model-faults: rumur-install
	@sh protocol/check.sh $(MODEL_DIR) protocol/anyhit_messages.m late_duplicates $(MODEL_THREADS) $(MODEL_TIMEOUT) fail "LATE_DUPLICATES: true" || exit 1
	@for fault in 1 2 3 4; do \
	  sh protocol/check.sh $(MODEL_DIR) protocol/commit_pipeline.m fault_$$fault $(MODEL_THREADS) $(MODEL_TIMEOUT) fail "FAULT: $$fault" || exit 1; \
	done
