# 1.2 GHz grade: make signoff-1200 rebuilds the grade's three levels in build/flow_1200 from a
# clean checkout, signs them off into build/signoff_1200 and runs the project's own checks on them.
# The release's targets stay as they are.

GRADE_FLOW_DIR = $(BUILD)/flow_1200
GRADE_SIGNOFF_DIR = $(BUILD)/signoff_1200
GRADE_IR_DIR = $(BUILD)/ir_share_1200
GRADE_SCAN_DIR = $(BUILD)/scan_1200
GRADE_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf
grade_make = $(MAKE) --no-print-directory GRADE=1200

# the configurations read the grade's layouts and runs where this build keeps them
# A run records only the files under the project's root, and the top's check of levels matches its
# partitions' runs by their GDS, so BUILD must be build/ or a folder under it.
grade_signoff_vars = -D flow=$(GRADE_FLOW_DIR)
grade_signoff_vars_hitbuf = -D flow=$(GRADE_FLOW_DIR) -D runs=$(GRADE_SIGNOFF_DIR)

.PHONY: signoff-1200 signoff-1200-own flat-timing-1200 ir-share-1200 power-grades ci-early-1200

# the partitions are signed off before the top, whose check of levels reads their runs
signoff-1200:
	$(grade_make) flow
	$(grade_make) IR_DIR=$(GRADE_IR_DIR) ir-landings
	@status=0; \
	for level in $(GRADE_LEVELS); do \
	  vars="$(grade_signoff_vars)"; \
	  [ $$level = hitbuf ] && vars="$(grade_signoff_vars_hitbuf)"; \
	  $(SIGNOFF) run signoff/$${level}_1200.toml $$vars -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(GRADE_SIGNOFF_DIR)/$${level}_1200 || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-1200-own || status=1; \
	exit $$status

signoff-1200-own:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-1200 || status=1; \
	$(MAKE) --no-print-directory ir-share-1200 || status=1; \
	for level in $(GRADE_LEVELS); do \
	  $(grade_make) check-floorplan LEVEL=$$level || status=1; \
	  $(grade_make) check-slvt LEVEL=$$level || status=1; \
	  $(grade_make) scan-flush LEVEL=$$level SCAN_DIR=$(GRADE_SCAN_DIR) || status=1; \
	  $(grade_make) check-spares LEVEL=$$level || status=1; \
	  $(grade_make) check-kept LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-slvt-cases || status=1; \
	for level in hitbuf_bank hitbuf_anyhit; do \
	  $(grade_make) macro-clocks LEVEL=$$level || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "grade 1200 own checks: pass" || echo "grade 1200 own checks: MISS"; \
	exit $$status

# flat timing of the grade's hierarchy at both corners in both modes, under the base revision's
# budgets, which the grade is signed off with
GRADE_FLAT_DIR = $(GRADE_SIGNOFF_DIR)/flat_timing
flat-timing-1200:
	$(call flat_timing_recipe,$(GRADE_FLAT_DIR),GRADE=1200 FLOW_DIR=$(GRADE_FLOW_DIR))

# the hierarchy's IR drop in its two shares, on the grade's runs and its partitions' limits
ir-share-1200:
	taskset -c $(IR_CPUS) python3 checks/ir/ir_share.py --pnr "$(PNR)" --threads $(THREADS) --grade 1200 \
	  --partition hitbuf_bank=$(GRADE_SIGNOFF_DIR)/hitbuf_bank_1200 \
	  --partition hitbuf_anyhit=$(GRADE_SIGNOFF_DIR)/hitbuf_anyhit_1200 \
	  --top-db $(GRADE_FLOW_DIR)/hitbuf/final.odb --top-signoff $(GRADE_SIGNOFF_DIR)/hitbuf_1200 \
	  --top-limits signoff/hitbuf_1200.limits.toml --out $(GRADE_IR_DIR)/base

# power per level of both grades on the bench's workload, from their sign-off reports
power-grades:
	@python3 checks/grade/power_by_grade.py $(SIGNOFF_DIR) $(GRADE_SIGNOFF_DIR) 1200

# landing check: early sign-off of the grade's levels, the bank on its placed DEF and the others
# on their synthesized netlists, as for the release
ci-early-1200:
	$(grade_make) hitbuf_bank-global_place hitbuf_anyhit-synth hitbuf-synth
	$(SIGNOFF) run signoff/hitbuf_bank_1200.toml $(grade_signoff_vars) --early $(GRADE_FLOW_DIR)/hitbuf_bank/global_place.def \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf_bank_1200
	$(SIGNOFF) run signoff/hitbuf_anyhit_1200.toml $(grade_signoff_vars) --early $(GRADE_FLOW_DIR)/hitbuf_anyhit/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf_anyhit_1200
	$(SIGNOFF) run signoff/hitbuf_1200.toml $(grade_signoff_vars_hitbuf) --early $(GRADE_FLOW_DIR)/hitbuf/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_hitbuf_1200
