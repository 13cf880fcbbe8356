# Function of the derivative r32 beside its sign-off configurations.
# make derivative-cases shows the slot-range bench failing on RTL in which slots 32 to 63 reach
# a live ray. make derivative-function writes copies of the derivative's designs without the two
# locked runs that fail at 32 rays, and runs coverage and mutants of each level on them
# (signoff/*_r32_function.toml); MUTANT_SEED=2 draws other mutants.

DERIVATIVE_DIR = $(BUILD)/derivative
DERIVATIVE_FUNCTION_DIR = $(DERIVATIVE_DIR)/function
DERIVATIVE_DESIGNS = hitbuf_bank_r32 hitbuf_anyhit_r32 hitbuf_r32
DERIVATIVE_LEFT_OUT = +test=directed +test=resets
DERIVATIVE_RUNS_DIR = $(BUILD)/signoff_r32_fn
MUTANT_SEED ?=

.PHONY: derivative-cases derivative-function-designs derivative-function
derivative-cases:
	BUILD=$(BUILD) THREADS=$(THREADS) $(FLOW_PIN) sh tests/derivative/cases.sh

derivative-function-designs:
	@mkdir -p $(DERIVATIVE_FUNCTION_DIR)
	@for design in $(DERIVATIVE_DESIGNS); do \
	  python3 tests/derivative/function_design.py designs/$$design.json \
	    $(DERIVATIVE_FUNCTION_DIR)/$$design.json $(DERIVATIVE_LEFT_OUT) || exit 1; \
	done

derivative-function: derivative-function-designs
	@status=0; \
	for design in $(DERIVATIVE_DESIGNS); do \
	  $(FLOW_PIN) $(SIGNOFF) run signoff/$${design}_function.toml --only coverage,mutants -j $(THREADS) \
	    $(if $(MUTANT_SEED),--seed $(MUTANT_SEED)) \
	    --out $(DERIVATIVE_RUNS_DIR)/$${design}_function$(if $(MUTANT_SEED),_seed$(MUTANT_SEED)) || status=1; \
	done; \
	exit $$status
