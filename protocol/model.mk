# model checking of the any-hit protocol and the bank's commit pipeline.
# runs outside CI. each run must finish within five minutes on one thread.

RUMUR ?= rumur
MODEL_DIR := $(BUILD)/protocol
MODEL_THREADS := 1
MODEL_TIMEOUT := 300
MODEL_CHECK = sh protocol/check.sh $(MODEL_DIR)
MODEL_RUN = $(MODEL_THREADS) $(MODEL_TIMEOUT)
MESSAGES := protocol/anyhit_messages.m
PIPELINE := protocol/commit_pipeline.m

# the finish runs take one candidate distance below tmax, to stay within
# five minutes
COMMAND_PROGRESS := "PROGRESS: true" "CHECK_FINISH: false"
FINISH_PROGRESS := "PROGRESS: true" "TMAX: 1" "CHECK_COMMAND: false"

# with one candidate slot per ray, bank_ahq never holds stage C while the ray
# has a free candidate slot; two per ray reach that hold
FULL_QUEUE_PROGRESS := "PROGRESS: true" "TMAX: 1" "CHECK_FINISH: false" "CSLOTS: 2"

COMMAND_WAIT := "a command word waits past the limit"
FINISH_WAIT := "an ended ray waits past the limit to finish"

.PHONY: model model-faults rumur-install

rumur-install:
	@command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)

# every run is made, and the target fails at the end if one of them failed
model: rumur-install
	@failed=0; \
	$(MODEL_CHECK) $(MESSAGES) messages $(MODEL_RUN) pass || failed=1; \
	$(MODEL_CHECK) $(MESSAGES) messages_progress $(MODEL_RUN) pass "PROGRESS: true" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline $(MODEL_RUN) pass || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_command $(MODEL_RUN) pass $(COMMAND_PROGRESS) || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_command_full_queue $(MODEL_RUN) pass $(FULL_QUEUE_PROGRESS) || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_finish $(MODEL_RUN) pass $(FINISH_PROGRESS) || failed=1; \
	exit $$failed

# each fault of the first plan, a late duplicate, each progress fault and the
# finish order from before it rotated must be found by the property named for it
model-faults: rumur-install
	@failed=0; \
	$(MODEL_CHECK) $(MESSAGES) late_duplicates $(MODEL_RUN) "fail=response acts on a reissued request" "LATE_DUPLICATES: true" || failed=1; \
	$(MODEL_CHECK) $(MESSAGES) messages_fault_1 $(MODEL_RUN) "fail=the unit does not drain within the limit" "PROGRESS: true" "FAULT: 1" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_1 $(MODEL_RUN) "fail=compares with a stale distance" "FAULT: 1" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_2 $(MODEL_RUN) "fail=finish with a response in the read stage" "FAULT: 2" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_3 $(MODEL_RUN) "fail=two updates in one cycle" "FAULT: 3" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_4 $(MODEL_RUN) "fail=finish with the end update unsent" "FAULT: 4" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_5 $(MODEL_RUN) "fail="$(COMMAND_WAIT) $(COMMAND_PROGRESS) "FAULT: 5" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_6 $(MODEL_RUN) "fail="$(FINISH_WAIT) $(FINISH_PROGRESS) "FAULT: 6" || failed=1; \
	$(MODEL_CHECK) $(PIPELINE) pipeline_fault_7 $(MODEL_RUN) "fail="$(FINISH_WAIT) $(FINISH_PROGRESS) "FAULT: 7" || failed=1; \
	exit $$failed
