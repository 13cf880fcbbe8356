# Project checks beside the sign-off command, and the landing checks.

include checks/floorplan/floorplan.mk
include checks/ir/ir.mk
include checks/grade/grade.mk
include checks/derivative/derivative.mk
include checks/kept/kept.mk
include checks/spares/spares.mk
include checks/power/power.mk
include checks/netlists/netlists.mk
include checks/flat_timing.mk

# flat_timing_recipe DIR,ENVIRONMENT: flat timing of a hierarchy at SS and FF in both modes, a
# report each in DIR, with ENVIRONMENT naming the release's, grade's or derivative's layouts; rev
# A's, the grade's and the derivative's targets share it. A run that does not end in a pass is a
# miss. Each run lists every register's clock arrival in MODE_CORNER.arrivals, rev B's reference;
# the old listing goes first, so a run that stops early leaves none.
flat_timing_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) $(FLOW_PIN) $(PNR_RUN) checks/flat_timing.tcl

define flat_timing_recipe
	@mkdir -p $(1)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    report=$(1)/$${mode}_$$corner.txt; \
	    arrivals=$(1)/$${mode}_$$corner.arrivals; \
	    rm -f $$arrivals; \
	    $(2) FLAT_ARRIVALS=$$arrivals $(call flat_timing_run,$$corner,$$mode) > $$report 2>&1 || status=1; \
	    grep -E '^(pass|MISS|level|all|top|u_|spread|flat timing)' $$report; \
	    grep -q '^flat timing: pass' $$report || { status=1; echo "MISS  flat timing, $$corner, $$mode did not pass (report $$report)"; }; \
	  done; \
	done; \
	exit $$status
endef

# landing checks: make ci runs the steps in order and stops at the first that fails
CI_DIR = $(BUILD)/ci
CI_STEPS = model bench bench-r32 metalfix flow equiv early early-1200 early-r32 floorplan
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then result=pass; else result=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%-10s %-5s %5d s\n' $$step $$result $$seconds | tee -a $(CI_DIR)/steps.txt; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	$(MAKE) --no-print-directory model-test

# Mutants and coverage are judged only once every bench run passes, so a bench run that fails,
# even one on the pending list, fails this step. Coverage binds from the RTL freeze on, so the
# step also fails when its status is not pass, pending or missing alike.
ci_check_status = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"][sys.argv[2]]["status"])' \
  $(CI_DIR)/signoff_bench/report.json $(1) 2> /dev/null

ci-bench:
	@status=0; \
	$(SIGNOFF) run signoff/hitbuf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff_bench || status=$$?; \
	bench=$$($(call ci_check_status,bench)) || bench=missing; \
	echo "bench on the RTL: $$bench"; \
	if [ "$$bench" != pass ]; then \
	  echo "mutants and coverage: not judged, since they run only once every bench run passes"; \
	  status=1; \
	fi; \
	coverage=$$($(call ci_check_status,coverage)) || coverage=missing; \
	echo "coverage on the RTL: $$coverage"; \
	[ "$$coverage" = pass ] || status=1; \
	exit $$status

# the metal fix's copy: the abort patch applied to the base's sources, its bench runs and the
# unit benches of the changed units
ci-metalfix:
	$(MAKE) --no-print-directory metalfix-bench

ci-flow:
	$(MAKE) --no-print-directory hitbuf_bank-global_place
	$(MAKE) --no-print-directory flow-cases

ci-equiv:
	$(MAKE) --no-print-directory equiv-hitbuf_bank

# the bank on its placed DEF, the any-hit partition and the top on their synthesized netlists
ci-early:
	$(MAKE) --no-print-directory hitbuf_anyhit-synth hitbuf-synth
	$(SIGNOFF) run signoff/hitbuf_bank.toml --early $(FLOW_DIR)/hitbuf_bank/global_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf_bank
	$(SIGNOFF) run signoff/hitbuf_anyhit.toml --early $(FLOW_DIR)/hitbuf_anyhit/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf_anyhit
	$(SIGNOFF) run signoff/hitbuf.toml --early $(FLOW_DIR)/hitbuf/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf

# Global placement leaves cells over the macros' keep-outs until they are legalized, and the
# chains are stitched after it, so these checks judge the bank's detailed placement.
ci-floorplan:
	$(MAKE) --no-print-directory hitbuf_bank-place
	$(MAKE) --no-print-directory check-floorplan LEVEL=hitbuf_bank
	$(MAKE) --no-print-directory check-floorplan-cases

# full sign-off: every level rebuilt to its views, the landing points of the
# top's grid on the partitions written for their IR runs, the partitions signed
# off before the top, the rev B ECO on the routed top and its sign-off, the
# hand-off views of both revisions, then the project's own checks beside the
# command: the ECO's equivalence, flat timing of rev A and of rev B against it
# and the ECO's rules, the IR drop of the hierarchy in its two shares on both
# revisions, the bad-input cases of those checks and of the hand-off's
# read-back, the floorplan and chain checks, the SLVT share of every level, rev
# B's top included, the gate-level scan flush, and four-state runs in which no
# control output may be unknown after reset; then the metal fix, and last the
# bad inputs of rev A's and the metal fix base's flat timing, which read both
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf
# --record writes each run's figures to runs/signoff.csv, for a run that is to be committed
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-own
signoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory ir-landings
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory eco ECO_AFTER= || status=1; \
	$(SIGNOFF) run signoff/hitbuf_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hitbuf_revb || status=1; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	$(MAKE) --no-print-directory handoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory signoff-metalfix || status=1; \
	$(MAKE) --no-print-directory flat-timing-cases || status=1; \
	exit $$status

# the metal fix on the signed-off base: the patched copy and its synthesis, the fix's layout of
# every level (partitions first), the sign-off of each level's metal-fix configuration (partitions
# before the tops, whose levels check reads them), the fix's hand-off views, then its own checks
METALFIX_CONFIGS = hitbuf_bank_metalfix hitbuf_anyhit_metalfix hitbuf_metalfix hitbuf_revb_metalfix
METALFIX_SCAN_DIR = $(BUILD)/metalfix/scan

.PHONY: signoff-metalfix signoff-metalfix-own scan-flush-metalfix
signoff-metalfix:
	@status=0; \
	$(MAKE) --no-print-directory metalfix-source metalfix-synth || status=1; \
	$(MAKE) --no-print-directory metalfix-layout || status=1; \
	for config in $(METALFIX_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-metalfix || status=1; \
	$(MAKE) --no-print-directory signoff-metalfix-own || status=1; \
	exit $$status

# flat timing of the fixed hierarchy of both revisions against the base's, the IR check of the
# hierarchy on both fixed tops, the fix's bad-input cases, the gate-level scan flush of each fixed
# level, and the spare-cell and SLVT checks on each fixed layout, rev B's top included
signoff-metalfix-own:
	@status=0; \
	for target in flat-timing-metalfix flat-timing-metalfix-revb ir-share-metalfix ir-share-metalfix-revb \
	  metalfix-layout-cases scan-flush-metalfix; do \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result=MISS; status=1; fi; \
	  echo "$$result  $$target"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares LEVEL=$$level FLOW_DIR=$(METALFIX_LAYOUT_DIR) || status=1; \
	  $(MAKE) --no-print-directory check-slvt LEVEL=$$level FLOW_DIR=$(METALFIX_LAYOUT_DIR) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt LEVEL=hitbuf FLOW_DIR=$(METALFIX_LAYOUT_DIR) \
	  SLVT_DEF=$(METALFIX_LAYOUT_DIR)/hitbuf_revb/final.def || status=1; \
	[ $$status -eq 0 ] && echo "metal fix own checks: pass" || echo "metal fix own checks: MISS"; \
	exit $$status

# The fix changes no chain, so each fixed level takes its base's stitch report; the flush then
# shifts through the fixed netlist, spare flops included.
scan-flush-metalfix:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(METALFIX_LAYOUT_DIR)/$$level/reports; \
	  cp $(FLOW_DIR)/$$level/reports/scan_chains.txt $(METALFIX_LAYOUT_DIR)/$$level/reports/scan_chains.txt; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory scan-flush LEVEL=$$level FLOW_DIR=$(METALFIX_LAYOUT_DIR) SCAN_DIR=$(METALFIX_SCAN_DIR) \
	    || status=1; \
	done; \
	exit $$status

signoff-own:
	@status=0; \
	$(MAKE) --no-print-directory ir-share-a || status=1; \
	$(MAKE) --no-print-directory ir-share-b || status=1; \
	$(MAKE) --no-print-directory ir-share-cases || status=1; \
	$(MAKE) --no-print-directory handoff-cases || status=1; \
	$(MAKE) --no-print-directory eco-checks-cases || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-floorplan LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory scan-flush LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-spares LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-kept LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-slvt LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt LEVEL=hitbuf SLVT_DEF=$(ECO_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-slvt-cases || status=1; \
	$(MAKE) --no-print-directory check-spares-cases || status=1; \
	$(MAKE) --no-print-directory check-kept-cases || status=1; \
	for level in hitbuf_bank hitbuf_anyhit; do \
	  $(MAKE) --no-print-directory macro-clocks LEVEL=$$level || status=1; \
	done; \
	for test in workload resets; do \
	  $(MAKE) --no-print-directory bench-fourstate TEST=$$test SEED=1 > /dev/null 2>&1; \
	  last=$$(tail -1 $(BUILD)/bench/fourstate/$${test}_1.log 2> /dev/null); \
	  echo "four-state $$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# release bars: every configuration run again with --release, in which any open row fails;
# the verdict line of each run is kept in build/release/verdicts.txt
RELEASE_DIR = $(BUILD)/release
RELEASE_CONFIGS = hitbuf_bank hitbuf_anyhit hitbuf hitbuf_revb

.PHONY: release
release:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/verdicts.txt
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$$config \
	    > $(RELEASE_DIR)/$$config.log 2>&1 || status=1; \
	  echo "$$config: $$(grep -E '^SIGNOFF ' $(RELEASE_DIR)/$$config.log | tail -1)" | tee -a $(RELEASE_DIR)/verdicts.txt; \
	done; \
	exit $$status
