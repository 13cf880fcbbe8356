# Hand-off views of both revisions: make handoff writes build/handoff/rev_a from the routed top
# and build/handoff/rev_b from the ECO's database, then reads every view back. It also writes
# the 1.2 GHz grade's views of the base revision to build/handoff/rev_a_1200, from the grade's
# own layouts, and reads them back. make handoff-metalfix writes the metal fix's views of both
# revisions to build/handoff/rev_a_metalfix and rev_b_metalfix, from the metal fix's layouts,
# and reads them back.
# Nothing is rebuilt here; the views come from the layouts that are in place.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- handoff constraints flow || echo -modified)

# revision: folder of final.{odb,def,gds,v}, then constraints
handoff_source_rev_a = $(FLOW_DIR)/hitbuf
handoff_source_rev_b = $(ECO_DIR)
handoff_sdc_rev_a = constraints/hitbuf.sdc
handoff_sdc_rev_b = constraints/hitbuf_revb.sdc

# the grade keeps the base revision's pins and budgets; its partitions come from its own flow
handoff_source_rev_a_1200 = $(BUILD)/flow_1200/hitbuf
handoff_sdc_rev_a_1200 = constraints/hitbuf_1200.sdc
handoff_flow_rev_a_1200 = FLOW_DIR=$(BUILD)/flow_1200

# the metal fix: its tops and its fixed partitions, from the metal fix's own layout folder
# (METALFIX_LAYOUT_DIR, eco/metalfix/layout/layout.mk)
handoff_source_rev_a_metalfix = $(METALFIX_LAYOUT_DIR)/hitbuf
handoff_source_rev_b_metalfix = $(METALFIX_LAYOUT_DIR)/hitbuf_revb
handoff_sdc_rev_a_metalfix = constraints/hitbuf.sdc
handoff_sdc_rev_b_metalfix = constraints/hitbuf_revb.sdc
handoff_flow_rev_a_metalfix = FLOW_DIR=$(METALFIX_LAYOUT_DIR)
handoff_flow_rev_b_metalfix = FLOW_DIR=$(METALFIX_LAYOUT_DIR)

handoff_env = PNR_RUN="$(PNR_RUN)" KLAYOUT="$(KLAYOUT)" FLOW_DIR=$(FLOW_DIR) CPUS=$(HANDOFF_CPUS) \
  THREADS=$(THREADS) COMMIT=$(HANDOFF_COMMIT)

.PHONY: handoff handoff-release handoff-1200 handoff-metalfix handoff-rev_a handoff-rev_b handoff-rev_a_1200 \
  handoff-rev_a_metalfix handoff-rev_b_metalfix handoff-check handoff-cases
handoff: handoff-release handoff-metalfix handoff-1200

handoff-release: handoff-rev_a handoff-rev_b
	@$(MAKE) --no-print-directory handoff-check

handoff-1200: handoff-rev_a_1200
	@$(call handoff_check,rev_a_1200)

handoff-metalfix: handoff-rev_a_metalfix handoff-rev_b_metalfix
	@status=0; \
	$(call handoff_check,rev_a_metalfix) || status=1; \
	$(call handoff_check,rev_b_metalfix) || status=1; \
	exit $$status

handoff-rev_a handoff-rev_b handoff-rev_a_1200 handoff-rev_a_metalfix handoff-rev_b_metalfix: handoff-%:
	@start=$$(date +%s); \
	$(handoff_env) $(handoff_flow_$*) bash handoff/write_views.sh $* $(handoff_source_$*) $(handoff_sdc_$*) $(HANDOFF_DIR)/$* || exit 1; \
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
