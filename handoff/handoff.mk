# Hand-off views of both revisions: make handoff writes build/handoff/rev_a from the routed top
# and build/handoff/rev_b from the ECO's database, then reads every view back.
# Neither revision is rebuilt here; the views come from the layouts that are in place.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- handoff constraints flow || echo -modified)

# revision: folder of final.{odb,def,gds,v}, then constraints
handoff_source_rev_a = $(FLOW_DIR)/hitbuf
handoff_source_rev_b = $(ECO_DIR)
handoff_sdc_rev_a = constraints/hitbuf.sdc
handoff_sdc_rev_b = constraints/hitbuf_revb.sdc

handoff_env = PNR_RUN="$(PNR_RUN)" KLAYOUT="$(KLAYOUT)" FLOW_DIR=$(FLOW_DIR) CPUS=$(HANDOFF_CPUS) \
  THREADS=$(THREADS) COMMIT=$(HANDOFF_COMMIT)

.PHONY: handoff handoff-rev_a handoff-rev_b handoff-check handoff-cases
handoff: handoff-rev_a handoff-rev_b
	@$(MAKE) --no-print-directory handoff-check

handoff-rev_a handoff-rev_b: handoff-%:
	@start=$$(date +%s); \
	$(handoff_env) bash handoff/write_views.sh $* $(handoff_source_$*) $(handoff_sdc_$*) $(HANDOFF_DIR)/$* || exit 1; \
	echo "handoff $*: $$(( $$(date +%s) - start )) s"

# read back: one line a view, and a failure on any mismatch or on a check that cannot run
handoff_check = mkdir -p $(HANDOFF_DIR)/$(1) && \
  $(handoff_env) bash handoff/check_views.sh $(1) $(handoff_source_$(1)) $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/checks.txt; \
  result=$$?; cat $(HANDOFF_DIR)/$(1)/checks.txt; [ $$result -eq 0 ]

handoff-check:
	@status=0; \
	$(call handoff_check,rev_a) || status=1; \
	$(call handoff_check,rev_b) || status=1; \
	exit $$status

# bad copies of rev A's views that the checks must refuse
handoff-cases:
	@$(handoff_env) bash handoff/run_cases.sh $(HANDOFF_DIR)/rev_a $(handoff_source_rev_a) $(HANDOFF_DIR)/cases
