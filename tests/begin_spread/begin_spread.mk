# Begins spread over the banks: the begin-spread bench on the release's RTL and on the derivative
# r32's (RAYS_PER_BANK=32), both seeds; BEGIN_SPREAD_VARIANTS=release runs one of them. The sign-off
# configurations of the tops run it as an extra bench, and those of rev A and the derivative plant
# the allocator from before the mend (tests/cases/begin_spread) as a fault that this target must
# fail on.

BEGIN_SPREAD_DIR = $(BUILD)/begin_spread
BEGIN_SPREAD_SOURCES = tests/begin_spread/begin_spread_tb.sv
BEGIN_SPREAD_SEEDS = 1 2
BEGIN_SPREAD_VARIANTS ?= release r32
begin_spread_models_release = $(BENCH_MODELS)
begin_spread_models_r32 = $(BENCH_MODELS) model/fakeregfile_64x64.sv
begin_spread_defines_release =
begin_spread_defines_r32 = -DRAYS_PER_BANK=32

.PHONY: begin-spread
begin-spread: $(foreach variant,$(BEGIN_SPREAD_VARIANTS),$(BEGIN_SPREAD_DIR)/$(variant)/obj/begin_spread_tb)
	@status=0; \
	for variant in $(BEGIN_SPREAD_VARIANTS); do \
	  for seed in $(BEGIN_SPREAD_SEEDS); do \
	    log=$(BEGIN_SPREAD_DIR)/$$variant/seed_$$seed.log; \
	    $(BEGIN_SPREAD_DIR)/$$variant/obj/begin_spread_tb +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    echo "begin spread, $$variant, seed $$seed: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || { grep -m5 '^FAIL' $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

$(BEGIN_SPREAD_DIR)/%/obj/begin_spread_tb: $(BENCH_RTL) $(BEGIN_SPREAD_SOURCES) $(BENCH_MODELS) model/fakeregfile_64x64.sv
	mkdir -p $(BEGIN_SPREAD_DIR)/$*
	$(BENCH_VERILATOR) --top-module begin_spread_tb $(begin_spread_defines_$*) -Mdir $(BEGIN_SPREAD_DIR)/$*/obj \
	  -o begin_spread_tb $(begin_spread_models_$*) $(BENCH_RTL) $(BEGIN_SPREAD_SOURCES) \
	  > $(BEGIN_SPREAD_DIR)/$*/build.log 2>&1 || (tail -30 $(BEGIN_SPREAD_DIR)/$*/build.log; false)
