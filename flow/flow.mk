# Layout flow: make LEVEL-STAGE builds one level up to that stage in build/flow/LEVEL.
# A stage runs again only when the content of one of its inputs has changed.

# GRADE=1200 builds the 1.2 GHz grade from the same scripts, with its own settings and constraints,
# into a folder of its own
GRADE ?=
grade_suffix = $(if $(GRADE),_$(GRADE))

# DERIVATIVE=r32 builds the 32-ray derivative the same way, from the same RTL under its defines,
# with the release's constraints and its own settings after the release's. Its top places the
# release's any-hit partition as it is, from the release's folder.
DERIVATIVE ?=
derivative_suffix = $(if $(DERIVATIVE),_$(DERIVATIVE))
rtl_defines_r32 = RAYS_PER_BANK=32
released_partitions_r32 = hitbuf_anyhit

flow_suffix = $(grade_suffix)$(derivative_suffix)
RELEASE_FLOW_DIR = $(BUILD)/flow
FLOW_DIR = $(BUILD)/flow$(flow_suffix)
released_partitions = $(released_partitions_$(DERIVATIVE))
FLOW_LEVELS = $(filter-out $(released_partitions),hitbuf_bank hitbuf_anyhit hitbuf)
FLOW_STAGES = synth floorplan power_grid scan_swap global_place spares scan_stitch place cts global_route route finish views

# runs repeat exactly at a fixed thread count on fixed cores
FLOW_CPUS ?= 0-7
FLOW_PIN = taskset -c $(FLOW_CPUS)

previous_floorplan = synth
previous_power_grid = floorplan
previous_scan_swap = power_grid
previous_global_place = scan_swap
previous_spares = global_place
previous_scan_stitch = spares
previous_place = scan_stitch
previous_cts = place
previous_global_route = cts
previous_route = global_route
previous_finish = route
previous_views = finish

# constraints: the top is synthesized and repaired under rev B's budgets, which bind tighter
# A grade's constraints source the release's, so a stage reads both.
sdc_hitbuf_bank = constraints/hitbuf_bank.sdc $(if $(GRADE),constraints/hitbuf_bank$(grade_suffix).sdc)
sdc_hitbuf_anyhit = constraints/hitbuf_anyhit.sdc $(if $(GRADE),constraints/hitbuf_anyhit$(grade_suffix).sdc)
sdc_hitbuf = constraints/hitbuf.sdc constraints/hitbuf_revb.sdc \
  $(if $(GRADE),constraints/hitbuf$(grade_suffix).sdc constraints/hitbuf_revb$(grade_suffix).sdc)
# The partitions of a grade are synthesized under the release's constraints, so that their
# netlists, and with them the frozen outlines' starting utilization, are the release's: at
# 833 ps synthesis gave the bank 52.8% and the any-hit partition 55.9% of those outlines, over
# the specification's 52% and 55% +-0.5, and placement sizes the logic for the grade's clock anyway.
synth_sdc_hitbuf_bank = constraints/hitbuf_bank.sdc
synth_sdc_hitbuf_anyhit = constraints/hitbuf_anyhit.sdc
synth_sdc_hitbuf = constraints/hitbuf_revb$(grade_suffix).sdc
synth_sdc_inputs = $(if $(GRADE),$(sdc_$(1)),$(synth_sdc_$(1)))

# the top reads its partitions' views
# The layout stages name them outright, so that a clean build records them in its stamps as an
# incremental one does (make's wildcard is taken before the partitions are built). Synthesis
# takes them where they exist: the landing checks synthesize the top before any partition's views.
partitions_hitbuf = hitbuf_bank hitbuf_anyhit
partition_dir = $(if $(filter $(1),$(released_partitions)),$(RELEASE_FLOW_DIR),$(FLOW_DIR))/$(1)
partition_view_files = $(foreach p,$(partitions_$(1)),$(call partition_dir,$(p))/views/$(p).lef \
  $(call partition_dir,$(p))/views/$(p)_fast.lib $(call partition_dir,$(p))/views/$(p)_slow.lib)
partition_views = $(wildcard $(call partition_view_files,$(1)))

stage_output = $(FLOW_DIR)/$(1)/$(if $(filter synth,$(2)),synth.v,$(if $(filter views,$(2)),views/$(1).lef,$(2).odb))
stage_previous = $(if $(filter floorplan,$(2)),$(FLOW_DIR)/$(1)/synth.v,$(FLOW_DIR)/$(1)/$(previous_$(2)).odb)
stage_extra_floorplan = $(wildcard flow/floorplan/*)
stage_extra_power_grid = $(wildcard flow/floorplan/*)

# every stage reads the common scripts, the unit groups and the layout tool's procedures, whether
# it sources them or the setup does
stage_common_inputs = $(wildcard flow/common/*.tcl) flow/floorplan/groups.tcl tools/layout_commands.tcl

settings_files = flow/settings/$(1).tcl $(if $(GRADE),flow/settings/$(1)$(grade_suffix).tcl) \
  $(if $(DERIVATIVE),flow/settings/$(1)$(derivative_suffix).tcl)
synth_inputs = $(SYNTH_SCRIPT) flow/common/libraries.tcl flow/common/settings.tcl tools/layout_commands.tcl $(call settings_files,$(1)) rtl/*.sv $(call synth_sdc_inputs,$(1)) $(call partition_views,$(1))
stage_inputs = flow/stages/$(2).tcl $(stage_common_inputs) $(call settings_files,$(1)) \
  $(sdc_$(1)) $(call stage_previous,$(1),$(2)) $(stage_extra_$(2)) $(call partition_view_files,$(1))

stage_env = LEVEL=$(1) STAGE=$(2) RESULTS=$(FLOW_DIR)/$(1) THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) \
  DERIVATIVE=$(DERIVATIVE) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR)
synth_defines = $(if $(rtl_defines_$(DERIVATIVE)),RTL_DEFINES='$(rtl_defines_$(DERIVATIVE))')
synth_command = $(call stage_env,$(1),synth) SDC=$(synth_sdc_$(1)) $(synth_defines) $(FLOW_PIN) $(SYNTH_RUN) > $(FLOW_DIR)/$(1)/logs/synth.log 2>&1
layout_command = $(call stage_env,$(1),$(2)) $(FLOW_PIN) $(PNR_RUN) flow/stages/$(2).tcl > $(FLOW_DIR)/$(1)/logs/$(2).log 2>&1
picture_command = $(call stage_env,$(1),$(2)) $(PICTURE_RUN) flow/common/picture.tcl > $(FLOW_DIR)/$(1)/logs/$(2)_picture.log 2>&1
views_command = $(call stage_env,$(1),views) VIEW_CORNER=$(2) $(FLOW_PIN) $(PNR_RUN) flow/stages/views.tcl > $(FLOW_DIR)/$(1)/logs/views_$(2).log 2>&1
all_views_command = $(call views_command,$(1),slow) && $(call views_command,$(1),fast) && $(call views_command,$(1),typical) && $(call layout_command,$(1),views)
stage_command = $(if $(filter synth,$(2)),$(call synth_command,$(1)),$(if $(filter views,$(2)),$(call all_views_command,$(1)),$(call layout_command,$(1),$(2)) && $(call picture_command,$(1),$(2))))

define level_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(previous_$(2)),$(1)-$(previous_$(2)))
	@mkdir -p $(FLOW_DIR)/$(1)/logs $(FLOW_DIR)/$(1)/reports $(FLOW_DIR)/$(1)/pictures $(FLOW_DIR)/$(1)/stamps
	@sh flow/common/run_stage.sh $(FLOW_DIR)/$(1)/stamps/$(2) $(call stage_output,$(1),$(2)) \
	  $(if $(filter synth,$(2)),$(call synth_inputs,$(1)),$(call stage_inputs,$(1),$(2))) -- "$(call stage_command,$(1),$(2))"
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call level_stage,$(level),$(stage)))))

# early views of a partition for the top: the abstract from its floorplan, timing from its placement
early_view_levels = $(addsuffix -early_views,$(filter-out hitbuf,$(FLOW_LEVELS)))
.PHONY: $(early_view_levels)
$(early_view_levels): %-early_views: %-place
	@mkdir -p $(FLOW_DIR)/$*/logs
	VIEW_SOURCE=place $(call views_command,$*,slow)
	VIEW_SOURCE=place $(call views_command,$*,fast)

# a derivative's top takes the release's partitions from the release's folder, built there when absent
released_view_files = $(foreach p,$(released_partitions),$(RELEASE_FLOW_DIR)/$(p)/views/$(p).lef)
$(released_view_files):
	$(MAKE) --no-print-directory $(notdir $(basename $@))-views DERIVATIVE=
hitbuf-synth: $(released_view_files)

.PHONY: flow
flow: $(foreach level,$(FLOW_LEVELS),$(level)-views)

# cases of the checks in global placement
# Each case script breaks the bank's database and the stage must stop on it with the check's
# own verdict; the constraint case reads a broken SDC beside the bank's database.
FLOW_CASE_DIR = $(FLOW_DIR)/cases
FLOW_DATABASE_CASES = unconnected_supply:supplies macro_outside_die:macros macro_not_fixed:macros \
  macro_overlap:macros macro_off_grid:macros

.PHONY: flow-cases
flow-cases: hitbuf_bank-scan_swap
	@status=0; \
	judge() { \
	  if [ $$2 -ne 0 ] && grep -q "Error: .*$$3: " $(FLOW_CASE_DIR)/$$1/case.log; then \
	    echo "caught: $$1: $$(grep -m1 "Error: .*$$3: " $(FLOW_CASE_DIR)/$$1/case.log)"; \
	  else \
	    echo "not caught: $$1 exited $$2"; status=1; \
	  fi; \
	}; \
	for entry in $(FLOW_DATABASE_CASES); do \
	  case=$${entry%%:*}; check=$${entry##*:}; results=$(FLOW_CASE_DIR)/$$case; \
	  rm -rf $$results; mkdir -p $$results; \
	  SOURCE=$(FLOW_DIR)/hitbuf_bank/scan_swap.odb RESULTS=$$results $(PNR_RUN) tests/cases/flow/$$case.tcl > $$results/make.log 2>&1 || { echo "not made: $$case"; status=1; continue; }; \
	  result=0; \
	  $(call stage_env,hitbuf_bank,global_place) RESULTS=$$results $(FLOW_PIN) $(PNR_RUN) flow/stages/global_place.tcl > $$results/case.log 2>&1 || result=$$?; \
	  judge $$case $$result $$check; \
	done; \
	results=$(FLOW_CASE_DIR)/unmatched_constraint; rm -rf $$results; mkdir -p $$results; result=0; \
	$(call stage_env,hitbuf_bank,global_place) $(FLOW_PIN) $(PNR_RUN) tests/cases/flow/unmatched_constraint.tcl > $$results/case.log 2>&1 || result=$$?; \
	judge unmatched_constraint $$result constraints; \
	exit $$status

# flat timing of rev A's whole hierarchy at SS and FF in both modes, from every level's final
# netlist and parasitics; its clock arrivals are rev B's reference
REVA_FLAT_DIR = $(FLOW_DIR)/hitbuf/flat_timing

.PHONY: flat-timing
flat-timing:
	$(call flat_timing_recipe,$(REVA_FLAT_DIR),FLOW_DIR=$(FLOW_DIR))
