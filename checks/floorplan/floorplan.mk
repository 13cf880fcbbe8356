# Utilization is judged on the floorplan, as the specification's starting figure; the other
# checks on the newest layout of the level, the chains on the newest from stitching on.

FLOORPLAN_CHECK = $(OPENROAD) -no_init -no_splash -exit
FLOORPLAN_LAYOUT_STAGES = floorplan power_grid scan_swap global_place scan_stitch place cts global_route route finish
FLOORPLAN_STITCHED_STAGES = scan_stitch place cts global_route route finish
FLOORPLAN_CHECKS = channels keepouts taps pins macros layers bands

newest_def = $(lastword $(foreach stage,$(2),$(wildcard $(FLOW_DIR)/$(1)/$(stage).def)))

.PHONY: check-floorplan check-floorplan-cases
check-floorplan:
	@test -n "$(LEVEL)" || { echo "check-floorplan needs LEVEL=hitbuf_bank, hitbuf_anyhit or hitbuf"; exit 1; }
	@test -e $(FLOW_DIR)/$(LEVEL)/floorplan.def || { echo "no floorplan of $(LEVEL) in $(FLOW_DIR)/$(LEVEL)"; exit 1; }
	@status=0; \
	run_check() { \
	  echo "== $$1: $$2"; \
	  output=$$(LEVEL=$(LEVEL) DEF=$$2 FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) $(FLOORPLAN_CHECK) checks/floorplan/$$1.tcl 2>&1); result=$$?; \
	  echo "$$output" | grep -v '^\[INFO\|^$$'; \
	  [ $$result -eq 0 ] || status=1; \
	}; \
	run_check utilization $(FLOW_DIR)/$(LEVEL)/floorplan.def; \
	for check in $(FLOORPLAN_CHECKS); do \
	  run_check $$check $(call newest_def,$(LEVEL),$(FLOORPLAN_LAYOUT_STAGES)); \
	done; \
	stitched="$(call newest_def,$(LEVEL),$(FLOORPLAN_STITCHED_STAGES))"; \
	if [ -n "$$stitched" ]; then \
	  run_check chains $$stitched; \
	else \
	  echo "== chains: not judged, $(LEVEL) has no stitched layout yet"; \
	fi; \
	[ $$status -eq 0 ] && echo "floorplan checks of $(LEVEL): pass" || echo "floorplan checks of $(LEVEL): MISS"; \
	exit $$status

# each case's file name gives its check and level; a case counts as caught only when the check
# ran to its verdict and named a missed figure
check-floorplan-cases:
	@status=0; \
	for case in tests/cases/floorplan/*.def; do \
	  name=$$(basename $$case .def); check=$${name%%_*}; \
	  case $$name in *_top) level=hitbuf;; *_bank) level=hitbuf_bank;; *_anyhit) level=hitbuf_anyhit;; esac; \
	  output=$$(LEVEL=$$level DEF=$$case PARTITION_LEFS=tests/cases/floorplan/partitions.lef \
	    $(FLOORPLAN_CHECK) checks/floorplan/$$check.tcl 2>&1); result=$$?; \
	  if [ $$result -ne 0 ] && echo "$$output" | grep -q '^MISS'; then \
	    echo "caught: $$check failed $$case: $$(echo "$$output" | grep -m1 '^MISS' | tr -s ' ')"; \
	  else \
	    echo "not caught: $$check on $$case exited $$result"; status=1; \
	  fi; \
	done; \
	exit $$status

# SLVT share of a level's own cells on its final layout; the case is a bank with two of its three
# cells in SLVT, which the check must fail on its figure
# SLVT_DEF names another final layout of the level: rev B's top comes from the ECO, not the flow.
SLVT_DEF ?= $(FLOW_DIR)/$(LEVEL)/final.def

.PHONY: check-slvt check-slvt-cases
check-slvt:
	@test -n "$(LEVEL)" || { echo "check-slvt needs LEVEL=hitbuf_bank, hitbuf_anyhit or hitbuf"; exit 1; }
	@test -e $(SLVT_DEF) || { echo "MISS  no final layout of $(LEVEL) at $(SLVT_DEF)"; exit 1; }
	@echo "== slvt: $(SLVT_DEF)"
	@output=$$(LEVEL=$(LEVEL) DEF=$(SLVT_DEF) FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) \
	  $(FLOORPLAN_CHECK) checks/floorplan/slvt.tcl 2>&1); result=$$?; \
	echo "$$output" | grep -v '^\[INFO\|^$$'; \
	exit $$result

check-slvt-cases:
	@case=tests/cases/slvt/over_limit_bank.def; \
	output=$$(LEVEL=hitbuf_bank DEF=$$case $(FLOORPLAN_CHECK) checks/floorplan/slvt.tcl 2>&1); result=$$?; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -q '^MISS'; then \
	  echo "caught: slvt failed $$case: $$(echo "$$output" | grep -m1 '^MISS' | tr -s ' ')"; \
	else \
	  echo "not caught: slvt on $$case exited $$result"; exit 1; \
	fi
