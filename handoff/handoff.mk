# Hand-off views of both revisions: make handoff writes build/handoff/rev_a from the routed top
# and build/handoff/rev_b from the ECO's database, then reads every view back. It also writes
# the 1.2 GHz grade's views of the base revision to build/handoff/rev_a_1200, from the grade's
# own layouts, and reads them back. make handoff-metalfix writes the metal fix's views of both
# revisions to build/handoff/rev_a_metalfix and rev_b_metalfix, from the metal fix's layouts,
# and reads them back. make handoff-r32 writes the 32-ray derivative's views to
# build/handoff/rev_a_r32, from its own layouts and the release's any-hit partition, and reads
# them back.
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

# the 32-ray derivative keeps the base revision's pins and budgets; its banks come from its own
# flow and its any-hit partition from the release's, and its layout holds 24 register files of
# 64 words and the any-hit partition's one of 128
handoff_source_rev_a_r32 = $(BUILD)/flow_r32/hitbuf
handoff_sdc_rev_a_r32 = constraints/hitbuf.sdc
handoff_flow_rev_a_r32 = FLOW_DIR=$(BUILD)/flow_r32 RELEASED_PARTITIONS=hitbuf_anyhit RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) \
  HANDOFF_PARTS="hitbuf_bank:4 hitbuf_anyhit:1 fakeregfile_64x64:24 fakeregfile_128x64:1" \
  HANDOFF_EMPTY="fakeregfile_64x64 fakeregfile_128x64"

handoff_env = PNR_RUN="$(PNR_RUN)" KLAYOUT="$(KLAYOUT)" FLOW_DIR=$(FLOW_DIR) CPUS=$(HANDOFF_CPUS) \
  THREADS=$(THREADS) COMMIT=$(HANDOFF_COMMIT)

.PHONY: handoff handoff-release handoff-1200 handoff-metalfix handoff-r32 handoff-rev_a handoff-rev_b handoff-rev_a_1200 \
  handoff-rev_a_metalfix handoff-rev_b_metalfix handoff-rev_a_r32 handoff-check handoff-cases handoff-cases-r32
handoff: handoff-release handoff-metalfix handoff-1200

handoff-release: handoff-rev_a handoff-rev_b
	@$(MAKE) --no-print-directory handoff-check

handoff-1200: handoff-rev_a_1200
	@$(call handoff_check,rev_a_1200)

handoff-r32: handoff-rev_a_r32
	@$(call handoff_check,rev_a_r32)

handoff-metalfix: handoff-rev_a_metalfix handoff-rev_b_metalfix
	@status=0; \
	$(call handoff_check,rev_a_metalfix) || status=1; \
	$(call handoff_check,rev_b_metalfix) || status=1; \
	exit $$status

handoff-rev_a handoff-rev_b handoff-rev_a_1200 handoff-rev_a_metalfix handoff-rev_b_metalfix handoff-rev_a_r32: handoff-%:
	@start=$$(date +%s); \
	$(handoff_env) $(handoff_flow_$*) bash handoff/write_views.sh $* $(handoff_source_$*) $(handoff_sdc_$*) $(HANDOFF_DIR)/$* || exit 1; \
	echo "handoff $*: $$(( $$(date +%s) - start )) s"

# read back: one line a view, and a failure on any mismatch or on a check that cannot run
handoff_check = mkdir -p $(HANDOFF_DIR)/$(1) && \
  $(handoff_env) $(handoff_flow_$(1)) bash handoff/check_views.sh $(1) $(handoff_source_$(1)) $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/checks.txt; \
  result=$$?; cat $(HANDOFF_DIR)/$(1)/checks.txt; [ $$result -eq 0 ]

handoff-check:
	@status=0; \
	$(call handoff_check,rev_a) || status=1; \
	$(call handoff_check,rev_b) || status=1; \
	exit $$status

# bad copies of rev A's views that the checks must refuse
handoff-cases:
	@$(handoff_env) bash handoff/run_cases.sh $(HANDOFF_DIR)/rev_a $(handoff_source_rev_a) $(HANDOFF_DIR)/cases

# the same bad copies, of the derivative's views, and the release's cell counts, which the
# derivative's layout must fail
handoff-cases-r32:
	@status=0; \
	$(handoff_env) $(handoff_flow_rev_a_r32) bash handoff/run_cases.sh $(HANDOFF_DIR)/rev_a_r32 $(handoff_source_rev_a_r32) \
	  $(HANDOFF_DIR)/cases_r32 || status=1; \
	views=$(HANDOFF_DIR)/rev_a_r32; log=$(HANDOFF_DIR)/cases_r32/gds_release_counts.log; result=0; \
	taskset -c $(HANDOFF_CPUS) $(KLAYOUT) -b -r handoff/check_gds.py -rd gds=$$views/hitbuf.gds -rd lef=$$views/hitbuf.lef \
	  -rd pins=$$views/hitbuf_pins.csv -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd cell=hitbuf \
	  -rd parts="hitbuf_bank:4 hitbuf_anyhit:1 fakeregfile_128x64:25" -rd empty="fakeregfile_64x64 fakeregfile_128x64" \
	  > $$log 2>&1 || result=$$?; \
	if [ $$result -ne 0 ] && grep -q 'placements of fakeregfile_128x64, not 25' $$log; then \
	  echo "caught: gds_release_counts: $$(grep -m1 'gds: MISS' $$log)"; \
	else \
	  echo "not caught: gds_release_counts exited $$result (log $$log)"; status=1; \
	fi; \
	exit $$status
