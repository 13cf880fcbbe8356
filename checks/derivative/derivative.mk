# 32-ray derivative: make signoff-r32 rebuilds the derivative's bank and top in build/flow_r32 from
# a clean checkout, with the release's any-hit partition in build/flow, signs off its three
# configurations into build/signoff_r32, writes its hand-off views and runs the project's own
# checks on it. The release's targets stay as they are.

DERIVATIVE_FLOW_DIR = $(BUILD)/flow_r32
DERIVATIVE_SIGNOFF_DIR = $(BUILD)/signoff_r32
DERIVATIVE_IR_DIR = $(BUILD)/ir_share_r32
DERIVATIVE_SCAN_DIR = $(BUILD)/scan_r32
DERIVATIVE_KEPT_DIR = $(BUILD)/kept_r32
DERIVATIVE_BENCH_DIR = $(BUILD)/bench_r32
DERIVATIVE_CONFIGS = hitbuf_bank_r32 hitbuf_anyhit_r32 hitbuf_r32
derivative_make = $(MAKE) --no-print-directory DERIVATIVE=r32 RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR)

# the derivative's levels, each with the make that finds its layout: the any-hit partition is the
# release's layout, so its checks run on the release's folder
DERIVATIVE_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf
derivative_level_make_hitbuf_bank = $(derivative_make)
derivative_level_make_hitbuf_anyhit = $(MAKE) --no-print-directory
derivative_level_make_hitbuf = $(derivative_make)

# the configurations read the layouts and runs where this build keeps them
# A run records only the files under the project's root, and the top's check of levels matches its
# partitions' runs by their GDS, so BUILD must be build/ or a folder under it.
derivative_vars_hitbuf_bank_r32 = -D flow=$(DERIVATIVE_FLOW_DIR)
derivative_vars_hitbuf_anyhit_r32 = -D flow=$(DERIVATIVE_FLOW_DIR) -D release_flow=$(RELEASE_FLOW_DIR)
derivative_vars_hitbuf_r32 = -D flow=$(DERIVATIVE_FLOW_DIR) -D release_flow=$(RELEASE_FLOW_DIR) -D runs=$(DERIVATIVE_SIGNOFF_DIR)
derivative_signoff = $(SIGNOFF) run signoff/$(1).toml $(derivative_vars_$(1)) -j $(SIGNOFF_JOBS)

# the top's bump feed points and its IR limit, for the hierarchy's IR check
DERIVATIVE_TOP_SOURCES = signoff/hitbuf_r32_power.toml
DERIVATIVE_TOP_LIMITS = signoff/hitbuf_r32.limits.toml
derivative_ir_options = --derivative r32 --top-sources $(DERIVATIVE_TOP_SOURCES) --top-limits $(DERIVATIVE_TOP_LIMITS)

.PHONY: signoff-r32 signoff-r32-own flat-timing-r32 ir-share-r32 ir-share-cases-r32 scan-flush-cases-r32 \
  bench-fourstate-r32 power-breakdown-r32 ci-early-r32 ci-bench-r32

# The release's any-hit partition is built first, as make flow builds it; the partitions are
# signed off before the top, whose check of levels reads their runs.
signoff-r32:
	$(MAKE) --no-print-directory hitbuf_anyhit-views
	$(derivative_make) flow
	$(derivative_make) IR_DIR=$(DERIVATIVE_IR_DIR) ir-landings
	@status=0; \
	$(foreach config,$(DERIVATIVE_CONFIGS),$(call derivative_signoff,$(config)) $(SIGNOFF_FLAGS) \
	  --out $(DERIVATIVE_SIGNOFF_DIR)/$(config) || status=1;) \
	$(MAKE) --no-print-directory handoff-r32 || status=1; \
	$(MAKE) --no-print-directory signoff-r32-own || status=1; \
	exit $$status

# flat timing, the hierarchy's IR drop, each level's floorplan, SLVT, chain, spare and kept-cell
# checks, the bank's register-file gates, the four-state runs, the power breakdown, and the bad
# inputs of the checks that the derivative changed and of the floorplan checks
signoff-r32-own:
	@status=0; \
	for target in flat-timing-r32 ir-share-r32; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS  $$target"; status=1; }; \
	done; \
	$(foreach level,$(DERIVATIVE_LEVELS), \
	  $(derivative_level_make_$(level)) check-floorplan LEVEL=$(level) || status=1; \
	  $(derivative_level_make_$(level)) check-slvt LEVEL=$(level) || status=1; \
	  $(derivative_level_make_$(level)) scan-flush LEVEL=$(level) SCAN_DIR=$(DERIVATIVE_SCAN_DIR) || status=1; \
	  $(derivative_level_make_$(level)) check-spares LEVEL=$(level) || status=1; \
	  $(derivative_level_make_$(level)) check-kept LEVEL=$(level) KEPT_DIR=$(DERIVATIVE_KEPT_DIR) || status=1;) \
	$(derivative_make) macro-clocks LEVEL=hitbuf_bank || status=1; \
	$(MAKE) --no-print-directory bench-fourstate-r32 || status=1; \
	$(MAKE) --no-print-directory power-breakdown-r32 || status=1; \
	for target in ir-share-cases-r32 scan-flush-cases-r32 handoff-cases-r32 check-floorplan-cases check-slvt-cases; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS  $$target"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "derivative r32 own checks: pass" || echo "derivative r32 own checks: MISS"; \
	exit $$status

# flat timing of the derivative's hierarchy at both corners in both modes, under the release's
# rev A budgets, which the derivative is signed off with
DERIVATIVE_FLAT_DIR = $(DERIVATIVE_SIGNOFF_DIR)/flat_timing
flat-timing-r32:
	$(call flat_timing_recipe,$(DERIVATIVE_FLAT_DIR),DERIVATIVE=r32 FLOW_DIR=$(DERIVATIVE_FLOW_DIR) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) RELEASED_PARTITIONS=hitbuf_anyhit)

# the hierarchy's IR drop in its two shares: the derivative's bank and the release's any-hit
# partition, each signed off at the derivative top's landings, and the top from its own bumps
ir-share-r32:
	$(ir_share_command) $(derivative_ir_options) \
	  --partition hitbuf_bank=$(DERIVATIVE_SIGNOFF_DIR)/hitbuf_bank_r32 \
	  --partition hitbuf_anyhit=$(DERIVATIVE_SIGNOFF_DIR)/hitbuf_anyhit_r32 \
	  --top-db $(DERIVATIVE_FLOW_DIR)/hitbuf/final.odb --top-signoff $(DERIVATIVE_SIGNOFF_DIR)/hitbuf_r32 \
	  --out $(DERIVATIVE_IR_DIR)/base

# the release's bad inputs of the IR check, made from the derivative's runs
ir-share-cases-r32:
	$(MAKE) --no-print-directory ir-share-cases IR_DIR=$(DERIVATIVE_IR_DIR) SIGNOFF_DIR=$(DERIVATIVE_SIGNOFF_DIR) \
	  IR_VARIANT=r32 IR_CASE_TOP_DB=$(DERIVATIVE_FLOW_DIR)/hitbuf/final.odb IR_CASE_OPTIONS="$(derivative_ir_options)"

# the scan flush's bad input, from the derivative's bank
scan-flush-cases-r32:
	$(derivative_make) scan-flush-cases SCAN_CASE_LEVEL=hitbuf_bank SCAN_DIR=$(DERIVATIVE_SCAN_DIR)

# The locked bench in the four-state simulator, as make signoff runs it for the release, on the
# derivative's RTL and defines: no control output may be unknown after reset.
DERIVATIVE_DESIGN = designs/hitbuf_r32.json
derivative_bench_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DERIVATIVE_DESIGN))
derivative_defines = $(shell python3 -c 'import json, sys; \
  print(" ".join(f"-D{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DERIVATIVE_DESIGN))
DERIVATIVE_FOURSTATE_TESTS = workload resets

bench-fourstate-r32:
	@mkdir -p $(DERIVATIVE_BENCH_DIR)/fourstate
	@test -n "$(derivative_defines)" || { echo "MISS  four-state runs: $(DERIVATIVE_DESIGN) gives no defines"; exit 1; }
	@status=0; \
	for test in $(DERIVATIVE_FOURSTATE_TESTS); do \
	  log=$(DERIVATIVE_BENCH_DIR)/fourstate/$${test}_1.log; \
	  $(BENCH_FOURSTATE) --top hitbuf_tb --timescale 1ns/1ps -Itb $(derivative_defines) $(BENCH_MODELS) model/fakeregfile_64x64.sv \
	    $(derivative_bench_rtl) $(BENCH_SOURCES) +test=$$test +seed=1 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(tail -1 $$log); \
	  echo "four-state $$test, $(derivative_defines): $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# power per level and per register file on the bench's workload, from the derivative's runs
power-breakdown-r32:
	python3 checks/power/breakdown.py $(DERIVATIVE_SIGNOFF_DIR)/hitbuf_bank_r32 $(DERIVATIVE_SIGNOFF_DIR)/hitbuf_anyhit_r32 \
	  $(DERIVATIVE_SIGNOFF_DIR)/hitbuf_r32 > $(DERIVATIVE_SIGNOFF_DIR)/power_breakdown.txt
	@cat $(DERIVATIVE_SIGNOFF_DIR)/power_breakdown.txt

# landing checks: early sign-off of the derivative's levels, the bank on its placed DEF and the
# top on its synthesized netlist, and the release's any-hit partition on its own netlist under
# the derivative's configuration
ci-early-r32:
	$(derivative_make) hitbuf_bank-global_place hitbuf-synth
	$(MAKE) --no-print-directory hitbuf_anyhit-synth
	$(call derivative_signoff,hitbuf_bank_r32) --early $(DERIVATIVE_FLOW_DIR)/hitbuf_bank/global_place.def \
	  --out $(CI_DIR)/early_hitbuf_bank_r32
	$(call derivative_signoff,hitbuf_anyhit_r32) --early $(RELEASE_FLOW_DIR)/hitbuf_anyhit/synth.v \
	  --out $(CI_DIR)/early_hitbuf_anyhit_r32
	$(call derivative_signoff,hitbuf_r32) --early $(DERIVATIVE_FLOW_DIR)/hitbuf/synth.v --out $(CI_DIR)/early_hitbuf_r32

# landing check: the locked bench on the derivative's RTL at 32 rays per bank
ci-bench-r32:
	$(call derivative_signoff,hitbuf_r32) --only lock,design,bench --out $(CI_DIR)/signoff_bench_r32
