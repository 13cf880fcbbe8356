# Metal fix, source side: the abort function as one patch on a copy of the base's sources.
# The base's rtl/, tb/, model/ and protocol/ stay as they are; make applies abort.patch to a
# copy in $(METALFIX_SOURCE_DIR), whose design.json the metal fix's configurations name.

METALFIX_DIR = $(BUILD)/metalfix
METALFIX_SOURCE_DIR = $(METALFIX_DIR)/source
METALFIX_EDIT_DIR = $(METALFIX_DIR)/edit
METALFIX_PATCH = eco/metalfix/source/abort.patch
METALFIX_SCRIPTS = eco/metalfix/source

# the copy's sources are base files, so every rebuild starts from the base as it is now
.PHONY: metalfix-source metalfix-edit metalfix-patch metalfix-bench metalfix-units \
  metalfix-model metalfix-synth metalfix-synth-base metalfix-source-cases

metalfix-source:
	sh $(METALFIX_SCRIPTS)/make_copy.sh $(METALFIX_SOURCE_DIR) $(METALFIX_PATCH)
	python3 $(METALFIX_SCRIPTS)/point_designs.py $(METALFIX_SOURCE_DIR)
	@echo "metalfix source: $(METALFIX_PATCH) applied in $(METALFIX_SOURCE_DIR)"

# the patch's generator: make metalfix-edit copies the base's sources twice, as they are and
# with the patch applied; after edits in the second, make metalfix-patch writes the patch as
# their difference, so edits in the base meanwhile never enter it
metalfix-edit:
	@if [ -e $(METALFIX_EDIT_DIR) ]; then echo "$(METALFIX_EDIT_DIR) exists; remove it to start again"; exit 1; fi
	sh $(METALFIX_SCRIPTS)/make_copy.sh $(METALFIX_EDIT_DIR).base /dev/null
	sh $(METALFIX_SCRIPTS)/make_copy.sh $(METALFIX_EDIT_DIR) $(METALFIX_PATCH)

metalfix-patch:
	sh $(METALFIX_SCRIPTS)/make_patch.sh $(METALFIX_EDIT_DIR).base $(METALFIX_EDIT_DIR) > $(METALFIX_PATCH).new
	mv $(METALFIX_PATCH).new $(METALFIX_PATCH)
	@grep -c '^+++ ' $(METALFIX_PATCH) | sed 's/$$/ files in the patch/'

# every bench run of the copy's design.json, then the unit benches of the changed units
METALFIX_BENCH_MODELS = $(foreach model,$(BENCH_MODELS),$(if $(filter tb/%,$(model)),$(METALFIX_SOURCE_DIR)/$(model),$(model)))

metalfix-bench: metalfix-source
	BENCH_VERILATOR="$(BENCH_VERILATOR)" $(FLOW_PIN) sh $(METALFIX_SCRIPTS)/run_bench.sh $(METALFIX_SOURCE_DIR) \
	  $(METALFIX_DIR)/bench $(METALFIX_BENCH_MODELS)
	$(MAKE) --no-print-directory metalfix-units

metalfix-units:
	BENCH_VERILATOR="$(BENCH_VERILATOR)" $(FLOW_PIN) sh $(METALFIX_SCRIPTS)/run_units.sh $(METALFIX_SOURCE_DIR)

# the patched protocol model of the messages, with the runs and faults of the base's, and a
# fault in which an abort owes no end update (MR-1)
METALFIX_MODEL_DIR = $(METALFIX_DIR)/protocol
METALFIX_MESSAGES = $(METALFIX_SOURCE_DIR)/protocol/anyhit_messages.m
METALFIX_MODEL_CHECK = sh $(METALFIX_SOURCE_DIR)/protocol/check.sh $(METALFIX_MODEL_DIR)

metalfix-model: metalfix-source rumur-install
	@failed=0; \
	$(METALFIX_MODEL_CHECK) $(METALFIX_MESSAGES) messages $(MODEL_RUN) pass || failed=1; \
	$(METALFIX_MODEL_CHECK) $(METALFIX_MESSAGES) messages_progress $(MODEL_RUN) pass "PROGRESS: true" || failed=1; \
	$(METALFIX_MODEL_CHECK) $(METALFIX_MESSAGES) late_duplicates $(MODEL_RUN) "fail=response acts on a reissued request" "LATE_DUPLICATES: true" || failed=1; \
	$(METALFIX_MODEL_CHECK) $(METALFIX_MESSAGES) messages_fault_1 $(MODEL_RUN) "fail=the unit does not drain within the limit" "PROGRESS: true" "FAULT: 1" || failed=1; \
	$(METALFIX_MODEL_CHECK) $(METALFIX_MESSAGES) messages_fault_2 $(MODEL_RUN) "fail=the ray finishes before the end update" "FAULT: 2" || failed=1; \
	exit $$failed

# synthesis of the patched RTL at every level, by the project's script under the base's
# constraints, for the metal fix's equivalence check; the kept cells must be the base's
METALFIX_SYNTH_DIR = $(METALFIX_DIR)/synth
METALFIX_BASE_SYNTH_DIR ?= $(FLOW_DIR)
METALFIX_SYNTH_ENV = THREADS=$(THREADS) FLOW_PIN="$(FLOW_PIN)" SYNTH_RUN="$(SYNTH_RUN)"

metalfix-synth: metalfix-source
	@failed=0; \
	for level in $(FLOW_LEVELS); do \
	  case $$level in \
	    hitbuf_bank) sdc="$(synth_sdc_hitbuf_bank)";; \
	    hitbuf_anyhit) sdc="$(synth_sdc_hitbuf_anyhit)";; \
	    *) sdc="$(synth_sdc_hitbuf)";; \
	  esac; \
	  echo "== metalfix synthesis of $$level"; \
	  $(METALFIX_SYNTH_ENV) sh $(METALFIX_SCRIPTS)/synth_level.sh $$level $(METALFIX_SOURCE_DIR)/rtl \
	    $(METALFIX_SYNTH_DIR)/$$level $$sdc $(FLOW_DIR) || { failed=1; continue; }; \
	  python3 $(METALFIX_SCRIPTS)/check_kept_cells.py $$level $(METALFIX_BASE_SYNTH_DIR)/$$level/synth.v \
	    $(METALFIX_SYNTH_DIR)/$$level/synth.v || failed=1; \
	done; \
	exit $$failed

# the base's RTL by the same steps, for a kept-cell comparison where the base's layout flow
# has not yet been run (make metalfix-synth METALFIX_BASE_SYNTH_DIR=$(METALFIX_DIR)/synth_base)
metalfix-synth-base:
	@failed=0; \
	for level in $(FLOW_LEVELS); do \
	  case $$level in \
	    hitbuf_bank) sdc="$(synth_sdc_hitbuf_bank)";; \
	    hitbuf_anyhit) sdc="$(synth_sdc_hitbuf_anyhit)";; \
	    *) sdc="$(synth_sdc_hitbuf)";; \
	  esac; \
	  $(METALFIX_SYNTH_ENV) sh $(METALFIX_SCRIPTS)/synth_level.sh $$level rtl \
	    $(METALFIX_DIR)/synth_base/$$level $$sdc $(FLOW_DIR) || failed=1; \
	done; \
	exit $$failed

# the kept-cell check must fail on a netlist that lost a kept cell or kept a tie's old value,
# and pass the cells that the fix wants; the cases are small netlists of the top's csr cells
METALFIX_CASES = $(METALFIX_SCRIPTS)/cases

metalfix-source-cases:
	@mkdir -p $(METALFIX_DIR)/cases
	@status=0; \
	for case in missing_cell old_tie; do \
	  if python3 $(METALFIX_SCRIPTS)/check_kept_cells.py hitbuf $(METALFIX_CASES)/base.v $(METALFIX_CASES)/$$case.v \
	       > $(METALFIX_DIR)/cases/$$case.log 2>&1; then \
	    echo "not caught: $$case"; status=1; \
	  else \
	    echo "caught: $$case: $$(head -1 $(METALFIX_DIR)/cases/$$case.log)"; \
	  fi; \
	done; \
	python3 $(METALFIX_SCRIPTS)/check_kept_cells.py hitbuf $(METALFIX_CASES)/base.v $(METALFIX_CASES)/good.v || status=1; \
	exit $$status
