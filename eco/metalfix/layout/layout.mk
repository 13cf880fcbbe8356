# Metal fix, layout side: make metalfix-LEVEL reconnects the kept decodes and spare ties on the
# level's finished base database, routes only the touched nets with every other net held, and
# writes the fixed level to build/metalfix/layout/LEVEL (rev B's top: hitbuf_revb). The partitions
# come first, since the tops read their views. METALFIX_CHANGES=standin takes the stand-in
# reconnections, which prove the stages on the released layouts before the base with spares.

METALFIX_LAYOUT_DIR ?= $(BUILD)/metalfix/layout
METALFIX_CHANGES ?= reconnections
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

# one session of a stage; the partitions' views come from the fixed partitions
metalfix_env = LEVEL=$(metalfix_level_$(1)) RESULTS=$(METALFIX_LAYOUT_DIR)/$(1) BASE_DIR=$(metalfix_base_$(1)) \
  FLOW_DIR=$(METALFIX_LAYOUT_DIR) THREADS=$(THREADS) CHANGES=eco/metalfix/layout/$(METALFIX_CHANGES)/$(metalfix_level_$(1)).tcl
metalfix_stage = $(call metalfix_env,$(1)) taskset -c $(METALFIX_CPUS) $(PNR_RUN) eco/metalfix/layout/$(2).tcl \
  > $(METALFIX_LAYOUT_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(METALFIX_LAYOUT_DIR)/$(1)/logs/$(2).log; echo "failed: metal fix $(1) $(2)"; exit 1; }

# a partition's views, one corner a session, by the flow's own views stage
metalfix_view = $(call metalfix_env,$(1)) STAGE=views $(2) taskset -c $(METALFIX_CPUS) $(PNR_RUN) flow/stages/views.tcl \
  > $(METALFIX_LAYOUT_DIR)/$(1)/logs/views$(3).log 2>&1 || { tail -20 $(METALFIX_LAYOUT_DIR)/$(1)/logs/views$(3).log; echo "failed: metal fix $(1) views$(3)"; exit 1; }

# worst setup and hold of the base (base) or the fix (fix) at one corner in one mode
# The base is timed with the base's partition views, the fix with the fixed ones.
metalfix_timing = LEVEL=$(metalfix_level_$(1)) THREADS=$(THREADS) TIMING_LABEL=$(2) TIMING_CORNER=$(3) TIMING_MODE=$(4) \
  TIMING_SDC=$(metalfix_sdc_$(1)) TIMING_REPORT=$(METALFIX_LAYOUT_DIR)/$(1)/reports/timing.txt $(5) \
  taskset -c $(METALFIX_CPUS) $(PNR_RUN) eco/metalfix/layout/timing.tcl > $(METALFIX_LAYOUT_DIR)/$(1)/logs/timing_$(2)_$(3)_$(4).log 2>&1 \
  || { tail -20 $(METALFIX_LAYOUT_DIR)/$(1)/logs/timing_$(2)_$(3)_$(4).log; echo "failed: metal fix $(1) timing $(2) $(3) $(4)"; exit 1; }
metalfix_base_timing = $(call metalfix_timing,$(1),base,$(2),$(3),TIMING_DATABASE=$(METALFIX_LAYOUT_DIR)/$(1)/base.odb FLOW_DIR=$(FLOW_DIR))
metalfix_fix_timing = $(call metalfix_timing,$(1),fix,$(2),$(3),TIMING_DATABASE=$(METALFIX_LAYOUT_DIR)/$(1)/final.odb FLOW_DIR=$(METALFIX_LAYOUT_DIR) $(4))

# a fixed partition's abstract against its base's: the same pins and obstructions
metalfix_same_abstract = BASE_LEF=$(1) FIX_LEF=$(2) tclsh checks/metalfix/same_abstract.tcl

# rerouted nets against the base: exactly the touched ones
metalfix_rerouted = BASE_DEF=$(1)/final.def FIX_DEF=$(2)/final.def TOUCHED=$(3) tclsh checks/metalfix/rerouted_nets.tcl

.PHONY: metalfix-layout $(addprefix metalfix-,$(METALFIX_LEVELS))
metalfix-layout:
	@for level in $(METALFIX_LEVELS); do \
	  $(MAKE) --no-print-directory metalfix-$$level || exit 1; \
	done

$(addprefix metalfix-,$(METALFIX_LEVELS)): metalfix-%:
	@$(if $(filter hitbuf hitbuf_revb,$*),for partition in $(metalfix_partitions); do \
	  test -e $(METALFIX_LAYOUT_DIR)/$$partition/views/$$partition.lef || { echo "metal fix $*: no fixed $$partition (make metalfix-$$partition first)"; exit 1; }; \
	done)
	@rm -rf $(METALFIX_LAYOUT_DIR)/$*
	@mkdir -p $(METALFIX_LAYOUT_DIR)/$*/logs $(METALFIX_LAYOUT_DIR)/$*/reports $(METALFIX_LAYOUT_DIR)/$*/views
	@echo "metal fix $*: $(METALFIX_CHANGES) on $(metalfix_base_$*)/final.odb"
	@cp $(metalfix_base_$*)/final.odb $(METALFIX_LAYOUT_DIR)/$*/base.odb
	@start=$$(date +%s); \
	$(call metalfix_stage,$*,reconnect); \
	$(call metalfix_stage,$*,route); \
	RESULTS=$(METALFIX_LAYOUT_DIR)/$* tclsh eco/metalfix/layout/splice.tcl > $(METALFIX_LAYOUT_DIR)/$*/logs/splice.log 2>&1 \
	  || { cat $(METALFIX_LAYOUT_DIR)/$*/logs/splice.log; exit 1; }; \
	$(call metalfix_stage,$*,finish); \
	echo "metal fix $* layout: $$(( $$(date +%s) - start )) s"
	@$(if $(filter hitbuf hitbuf_revb,$*),,\
	  $(call metalfix_view,$*,VIEW_CORNER=slow,_slow); \
	  $(call metalfix_view,$*,VIEW_CORNER=fast,_fast); \
	  $(call metalfix_view,$*,VIEW_CORNER=typical,_typical); \
	  $(call metalfix_view,$*,,); \
	  $(call metalfix_same_abstract,$(metalfix_base_$*)/views/$*.lef,$(METALFIX_LAYOUT_DIR)/$*/views/$*.lef) \
	    > $(METALFIX_LAYOUT_DIR)/$*/reports/abstract.txt || { cat $(METALFIX_LAYOUT_DIR)/$*/reports/abstract.txt; exit 1; })
	@rm -f $(METALFIX_LAYOUT_DIR)/$*/reports/timing.txt
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call metalfix_base_timing,$*,$$corner,$$mode); \
	  done; \
	done; \
	$(call metalfix_fix_timing,$*,slow,func,TIMING_SPEF=$(METALFIX_LAYOUT_DIR)/$*/final_SS.spef); \
	$(call metalfix_fix_timing,$*,fast,func,TIMING_SPEF=$(METALFIX_LAYOUT_DIR)/$*/final_FF.spef); \
	$(call metalfix_fix_timing,$*,slow,shift,); \
	$(call metalfix_fix_timing,$*,fast,shift,)
	@$(call metalfix_rerouted,$(metalfix_base_$*),$(METALFIX_LAYOUT_DIR)/$*,$(METALFIX_LAYOUT_DIR)/$*/touched_nets.txt) \
	  > $(METALFIX_LAYOUT_DIR)/$*/reports/rerouted_nets.txt; \
	result=$$?; \
	RESULTS=$(METALFIX_LAYOUT_DIR)/$* LEVEL=$* tclsh eco/metalfix/layout/summary.tcl > $(METALFIX_LAYOUT_DIR)/$*/reports/summary.txt; \
	cat $(METALFIX_LAYOUT_DIR)/$*/reports/summary.txt; \
	exit $$result


# Flat timing of the fixed hierarchy of each revision at both corners in both modes, beside its
# base's: the fix must keep the base's clock arrival at every register within 1 ps, besides the
# skew and insertion delay limits.
METALFIX_FLAT_ENV = PNR_RUN="$(PNR_RUN)" CPUS=$(METALFIX_CPUS) BASE_FLOW_DIR=$(FLOW_DIR) FIX_FLOW_DIR=$(METALFIX_LAYOUT_DIR)

.PHONY: flat-timing-metalfix flat-timing-metalfix-revb
flat-timing-metalfix:
	@$(METALFIX_FLAT_ENV) sh eco/metalfix/layout/flat_timing.sh $(FLOW_DIR)/hitbuf $(METALFIX_LAYOUT_DIR)/hitbuf \
	  constraints/hitbuf.sdc $(METALFIX_LAYOUT_DIR)/flat_timing

flat-timing-metalfix-revb:
	@$(METALFIX_FLAT_ENV) sh eco/metalfix/layout/flat_timing.sh $(ECO_DIR) $(METALFIX_LAYOUT_DIR)/hitbuf_revb \
	  constraints/hitbuf_revb.sdc $(METALFIX_LAYOUT_DIR)/flat_timing_revb

# bad inputs that the fix's own checks must refuse, made from the fixed bank and rev A's flat timing
.PHONY: metalfix-layout-cases
metalfix-layout-cases:
	sh checks/metalfix/cases.sh $(METALFIX_LAYOUT_DIR)/hitbuf_bank $(metalfix_base_hitbuf_bank) \
	  $(METALFIX_LAYOUT_DIR)/flat_timing $(METALFIX_LAYOUT_DIR)/cases
