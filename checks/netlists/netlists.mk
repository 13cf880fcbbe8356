# The release's levels under the derivative's RTL: make release-netlists.
# Release 1.3's sources (commit db6bb9c, and 74064ce for the 1200 grade) are taken from git into
# build/release_netlists and synthesized there by their own scripts; the checkout is synthesized
# the same way beside them. Each level's two netlists must match byte for byte once the register
# files' ".g_array." is read as "." (checks/netlists/compare.sh). The any-hit partition is also
# synthesized under the derivative's define, since the derivative places the released partition.
# The top is synthesized with its partitions as black boxes on both sides, as in a clean flow
# before any partition has views. make release-netlists-case shows the comparison failing on a
# netlist of changed RTL.

NETLIST_DIR = $(BUILD)/release_netlists
RELEASE_COMMIT = db6bb9c
GRADE_COMMIT = 74064ce
NETLIST_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf
DERIVATIVE_DEFINES = RAYS_PER_BANK=32

# synthesis constraints as in flow/flow.mk: the top under rev B's budgets, at the grade's period
netlist_sdc = $(if $(filter hitbuf,$(1)),constraints/hitbuf_revb$(if $(2),_$(2)).sdc,constraints/$(1).sdc)

# one level from a source tree: SOURCE RESULTS LEVEL GRADE DEFINES
netlist_synth = mkdir -p $(2)/$(3)/reports && \
  cd $(1) && LEVEL=$(3) STAGE=synth RESULTS=$(abspath $(2)/$(3)) THREADS=$(THREADS) \
  FLOW_DIR=$(abspath $(2)) GRADE=$(4) RTL_DEFINES="$(5)" SDC=$(call netlist_sdc,$(3),$(4)) \
  $(FLOW_PIN) $(SYNTH_RUN) > $(abspath $(2)/$(3))/synth.log 2>&1; \
  result=$$?; cd $(CURDIR); \
  [ $$result -eq 0 ] || { echo "MISS  synthesis of $(3) in $(2) exited $$result"; status=1; }

# release 1.3's sources of one commit: COMMIT FOLDER
netlist_source = rm -rf $(2) && mkdir -p $(2) && git archive $(1) | tar -x -C $(2)

.PHONY: release-netlists release-netlists-case
release-netlists:
	@rm -rf $(NETLIST_DIR)
	@mkdir -p $(NETLIST_DIR)
	@$(call netlist_source,$(RELEASE_COMMIT),$(NETLIST_DIR)/source_release)
	@$(call netlist_source,$(GRADE_COMMIT),$(NETLIST_DIR)/source_1200)
	@status=0; \
	$(foreach level,$(NETLIST_LEVELS), \
	  $(call netlist_synth,$(NETLIST_DIR)/source_release,$(NETLIST_DIR)/release,$(level),,); \
	  $(call netlist_synth,$(CURDIR),$(NETLIST_DIR)/current,$(level),,); \
	  $(call netlist_synth,$(NETLIST_DIR)/source_1200,$(NETLIST_DIR)/release_1200,$(level),1200,); \
	  $(call netlist_synth,$(CURDIR),$(NETLIST_DIR)/current_1200,$(level),1200,);) \
	$(call netlist_synth,$(CURDIR),$(NETLIST_DIR)/current_r32,hitbuf_anyhit,,$(DERIVATIVE_DEFINES)); \
	for level in $(NETLIST_LEVELS); do \
	  sh checks/netlists/compare.sh "$$level" $(NETLIST_DIR)/release/$$level/synth.v \
	    $(NETLIST_DIR)/current/$$level/synth.v || status=1; \
	  sh checks/netlists/compare.sh "$$level, 1200 grade" $(NETLIST_DIR)/release_1200/$$level/synth.v \
	    $(NETLIST_DIR)/current_1200/$$level/synth.v || status=1; \
	done; \
	sh checks/netlists/compare.sh "hitbuf_anyhit, $(DERIVATIVE_DEFINES)" $(NETLIST_DIR)/release/hitbuf_anyhit/synth.v \
	  $(NETLIST_DIR)/current_r32/hitbuf_anyhit/synth.v || status=1; \
	echo "release netlists: $$( [ $$status -eq 0 ] && echo pass || echo MISS )"; \
	exit $$status

# The case synthesizes the bank from a copy of the checkout in which bank_ray's finish pointer
# resets to the last slot instead of slot 0, and must find its netlist unlike the release's.
# It reads the release's bank from make release-netlists.
NETLIST_CASE_DIR = $(NETLIST_DIR)/case_finish_reset

release-netlists-case:
	@test -s $(NETLIST_DIR)/release/hitbuf_bank/synth.v || { echo "release-netlists-case needs make release-netlists first"; exit 1; }
	@rm -rf $(NETLIST_CASE_DIR)
	@mkdir -p $(NETLIST_CASE_DIR)/source
	@cp -r rtl flow tools constraints $(NETLIST_CASE_DIR)/source/
	@sed -i "s/finish_next <= '0;/finish_next <= '1;/" $(NETLIST_CASE_DIR)/source/rtl/bank_ray.sv
	@grep -q "finish_next <= '1;" $(NETLIST_CASE_DIR)/source/rtl/bank_ray.sv || { echo "not made: finish_reset"; exit 1; }
	@status=0; \
	$(call netlist_synth,$(NETLIST_CASE_DIR)/source,$(NETLIST_CASE_DIR),hitbuf_bank,,); \
	[ $$status -eq 0 ] || exit 1; \
	if sh checks/netlists/compare.sh "hitbuf_bank, finish pointer reset to the last slot" \
	  $(NETLIST_DIR)/release/hitbuf_bank/synth.v $(NETLIST_CASE_DIR)/hitbuf_bank/synth.v; then \
	  echo "not caught: finish_reset"; exit 1; \
	else \
	  echo "caught: finish_reset"; \
	fi
