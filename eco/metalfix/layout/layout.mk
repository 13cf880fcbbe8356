# Metal fix, layout side: make metalfix-LEVEL reconnects the kept decodes and spare ties on the
# level's finished base database, routes only the touched nets with every other net held, and
# writes the fixed level to build/metalfix/layout/LEVEL (rev B's top: hitbuf_revb). The partitions
# come first, since the tops read their views.

METALFIX_LAYOUT_DIR ?= $(BUILD)/metalfix/layout
METALFIX_CPUS ?= $(ECO_CPUS)
METALFIX_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf hitbuf_revb

# base folder, flow level and constraints of each fixed level
metalfix_base_hitbuf_bank = $(FLOW_DIR)/hitbuf_bank
metalfix_base_hitbuf_anyhit = $(FLOW_DIR)/hitbuf_anyhit
metalfix_base_hitbuf = $(FLOW_DIR)/hitbuf
metalfix_base_hitbuf_revb = $(ECO_DIR)
metalfix_level_hitbuf_bank = hitbuf_bank
metalfix_level_hitbuf_anyhit = hitbuf_anyhit
metalfix_level_hitbuf = hitbuf
metalfix_level_hitbuf_revb = hitbuf
metalfix_sdc_hitbuf_bank = constraints/hitbuf_bank.sdc
metalfix_sdc_hitbuf_anyhit = constraints/hitbuf_anyhit.sdc
metalfix_sdc_hitbuf = constraints/hitbuf.sdc
metalfix_sdc_hitbuf_revb = constraints/hitbuf_revb.sdc
metalfix_partitions = hitbuf_bank hitbuf_anyhit

# one level by the stage driver
metalfix_env = LEVEL=$(metalfix_level_$(1)) BASE_DIR=$(metalfix_base_$(1)) \
  OUT_DIR=$(METALFIX_LAYOUT_DIR) SDC=$(metalfix_sdc_$(1)) THREADS=$(THREADS) CPUS=$(METALFIX_CPUS) PNR_RUN="$(PNR_RUN)" \
  CHANGES=eco/metalfix/layout/reconnections/$(metalfix_level_$(1)).tcl

.PHONY: metalfix-layout $(addprefix metalfix-,$(METALFIX_LEVELS))
metalfix-layout:
	@for level in $(METALFIX_LEVELS); do \
	  $(MAKE) --no-print-directory metalfix-$$level || exit 1; \
	done

# the tops read the fixed partitions' views
$(addprefix metalfix-,$(METALFIX_LEVELS)): metalfix-%:
	@$(if $(filter hitbuf hitbuf_revb,$*),for partition in $(metalfix_partitions); do \
	  test -e $(METALFIX_LAYOUT_DIR)/$$partition/views/$$partition.lef || { echo "metal fix $*: no fixed $$partition (make metalfix-$$partition first)"; exit 1; }; \
	done)
	@$(call metalfix_env,$*) sh eco/metalfix/layout/run_level.sh $*

# Flat timing of the fixed hierarchy of each revision at both corners in both modes, beside its
# base's copies: the fix must keep the base's clock arrival at every register within 1 ps,
# besides the skew and insertion delay limits.
METALFIX_FLAT_ENV = PNR_RUN="$(PNR_RUN)" CPUS=$(METALFIX_CPUS) BASE_FLOW_DIR=$(METALFIX_LAYOUT_DIR)/base \
  FIX_FLOW_DIR=$(METALFIX_LAYOUT_DIR)

.PHONY: flat-timing-metalfix flat-timing-metalfix-revb
flat-timing-metalfix:
	@$(METALFIX_FLAT_ENV) sh eco/metalfix/layout/flat_timing.sh $(METALFIX_LAYOUT_DIR)/base/hitbuf \
	  $(METALFIX_LAYOUT_DIR)/hitbuf constraints/hitbuf.sdc $(METALFIX_LAYOUT_DIR)/flat_timing

flat-timing-metalfix-revb:
	@$(METALFIX_FLAT_ENV) sh eco/metalfix/layout/flat_timing.sh $(METALFIX_LAYOUT_DIR)/base/hitbuf_revb \
	  $(METALFIX_LAYOUT_DIR)/hitbuf_revb constraints/hitbuf_revb.sdc $(METALFIX_LAYOUT_DIR)/flat_timing_revb

# bad inputs that the fix's own checks must refuse, made from the fixed bank and rev A's flat timing
.PHONY: metalfix-layout-cases
metalfix-layout-cases:
	sh checks/metalfix/cases.sh $(METALFIX_LAYOUT_DIR)/hitbuf_bank $(METALFIX_LAYOUT_DIR)/base/hitbuf_bank \
	  $(METALFIX_LAYOUT_DIR)/flat_timing $(METALFIX_LAYOUT_DIR)/cases
