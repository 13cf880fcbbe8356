# Rev B ECO on the routed top: make eco writes build/eco/final.{def,gds,v,spef}.
# The stages run on a copy of the routed database, so the rev A build stays as make left it.

ECO_DIR ?= $(BUILD)/eco
ECO_STAGES = move_pins repair finish
ECO_START = $(FLOW_DIR)/hitbuf/route.odb

# the routed top that the ECO starts from; empty to take the one in place as it is
ECO_AFTER ?= hitbuf-finish

ECO_CPUS ?= $(FLOW_CPUS)
eco_command = ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) taskset -c $(ECO_CPUS) $(PNR_RUN) eco/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1

.PHONY: eco
eco: $(ECO_AFTER)
	@rm -rf $(ECO_DIR)/reports $(ECO_DIR)/logs
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	cp $(ECO_START) $(ECO_DIR)/start.odb
	@start=$$(date +%s); \
	for stage in $(ECO_STAGES); do \
	  begin=$$(date +%s); \
	  $(call eco_command,$$stage) || { tail -20 $(ECO_DIR)/logs/$$stage.log; echo "failed: eco $$stage"; exit 1; }; \
	  echo "eco $$stage: $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "eco: $$(( $$(date +%s) - start )) s"; \
	cat $(ECO_DIR)/reports/eco_summary.txt $(ECO_DIR)/reports/finish_timing.txt

# equivalence of the ECO's netlist with the frozen RTL
# The level's recipe runs on the ECO's database, taken as a stage of its own in a folder of its own.
.PHONY: eco-equiv hitbuf-eco
hitbuf-eco:

eco-equiv:
	rm -rf $(ECO_DIR)/flow
	mkdir -p $(ECO_DIR)/flow/hitbuf
	cp $(ECO_DIR)/final.odb $(ECO_DIR)/flow/hitbuf/eco.odb
	cp -r $(FLOW_DIR)/hitbuf/synth_hints $(ECO_DIR)/flow/hitbuf/synth_hints
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv-hitbuf FLOW_DIR=$(ECO_DIR)/flow EQUIV_STAGE=eco EQUIV_DIR=$(ECO_DIR)/equiv

# The specification's ECO rules, as far as sign-off does not judge them. Sign-off's frozen check
# judges that no flop is added (keep logic: registers keep their names, and only sizes, buffers,
# inverter pairs and cloned gates may differ; keep clock_tree: its sinks) and that the clock
# tree keeps its cells, places and sinks; these checks add the clock nets' wires, the 3% limit,
# the partitions' files and the ECO's inputs. The partition rule reads both whole sign-off runs.
ECO_CHECK_DIR = $(ECO_DIR)/checks
# The RTL was frozen at 29458b5 and changed once after it, in bank_ray for the failing bench
# sequence pipeline_progress (commit 1c2f27b). Release 1.2's base adds the kept decodes and the
# revision's tie cells for metal fixes, function unchanged (commit a95caee). Release 1.3 gates the
# register files' clocks, no port cycle changed (commit 1f238f9), and arms the wrapper's checks
# after the first reset (commit 9046cba); rev A was built from that RTL. The 32-ray derivative
# makes the ray count a define (commits fc2b6f5 and 4d5e9ef, the derivative's RTL freeze); at the
# default of 64 every level's netlist is byte-identical to release 1.3's after the register
# files' g_array rename (make release-netlists). The allocator then fills the banks round-robin on
# the begins taken (commit b55a79d), so the ECO's RTL is that commit's.
ECO_FROZEN_COMMIT = b55a79d
ECO_PARTITIONS = hitbuf_bank hitbuf_anyhit
REVA_REPORT = $(BUILD)/signoff/hitbuf/report.json
REVB_REPORT = $(BUILD)/signoff/hitbuf_revb/report.json

# one listing of cells and clock nets per database
eco_list = LAYOUT=$(1) LISTING=$(2) taskset -c $(ECO_CPUS) $(PNR_RUN) checks/eco/list_layout.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; echo "MISS  listing of $(1) failed"; false; }

# each rule with its inputs, so that a case can give it a bad one
eco_cell_rule = START_LISTING=$(1)/cells.tsv FINAL_LISTING=$(2)/cells.tsv tclsh checks/eco/run_rule.tcl "cells added and moved" checks/eco/cell_changes.tcl
eco_clock_rule = START_LISTING=$(1)/clock_nets.txt FINAL_LISTING=$(2)/clock_nets.txt tclsh checks/eco/run_rule.tcl "clock tree nets" checks/eco/clock_nets.tcl
eco_partition_rule = PARTITIONS="$(ECO_PARTITIONS)" REVA_REPORT=$(REVA_REPORT) REVB_REPORT=$(1) ECO_MANIFEST=$(2) \
  REVA_STAMP=$(FLOW_DIR)/hitbuf/stamps/$(notdir $(basename $(ECO_START))) tclsh checks/eco/run_rule.tcl "partitions frozen" checks/eco/partitions.tcl
eco_gds_rule = taskset -c $(ECO_CPUS) $(KLAYOUT) -zz -r checks/eco/partition_gds.py \
  -rd reva=$(FLOW_DIR)/hitbuf/final.gds -rd revb=$(1) -rd partitions="$(ECO_PARTITIONS)"
eco_input_rule = FROZEN_COMMIT=$(1) RTL_DIR=rtl REVA_FLOW=$(FLOW_DIR)/hitbuf \
  REVA_STAGES="$(filter-out views,$(FLOW_STAGES))" ECO_START_STAGE=$(notdir $(basename $(ECO_START))) \
  ECO_MANIFEST=$(2) ECO_SCRIPTS=$(3) tclsh checks/eco/run_rule.tcl "ECO inputs" checks/eco/inputs.tcl

.PHONY: eco-checks eco-checks-cases
eco-checks:
	@rm -rf $(ECO_CHECK_DIR)
	@mkdir -p $(ECO_CHECK_DIR)
	@status=0; \
	echo "sign-off  no flop added: frozen (keep logic and clock_tree), in $(REVB_REPORT)"; \
	echo "sign-off  clock tree cells, places and sinks: frozen (keep clock_tree), in $(REVB_REPORT)"; \
	$(call eco_list,$(ECO_START),$(ECO_CHECK_DIR)/start) || status=1; \
	$(call eco_list,$(ECO_DIR)/final.odb,$(ECO_CHECK_DIR)/final) || status=1; \
	$(call eco_cell_rule,$(ECO_CHECK_DIR)/start,$(ECO_CHECK_DIR)/final) || status=1; \
	$(call eco_clock_rule,$(ECO_CHECK_DIR)/start,$(ECO_CHECK_DIR)/final) || status=1; \
	$(call eco_partition_rule,$(REVB_REPORT),$(ECO_DIR)/reports/inputs.sha256) || status=1; \
	$(call eco_gds_rule,$(ECO_DIR)/final.gds) || status=1; \
	$(call eco_input_rule,$(ECO_FROZEN_COMMIT),$(ECO_DIR)/reports/inputs.sha256,eco) || status=1; \
	[ $$status -eq 0 ] && echo "eco checks: pass" || echo "eco checks: MISS"; \
	exit $$status

# Each case gives one rule a bad input, made from the ECO's own results by a script in
# tests/cases/eco/, and counts as caught only when the rule exits non-zero on a MISS line of
# its own verdict; a rule that could not run catches nothing.
# The RTL case takes the commit before the freeze as the frozen one; its allocator differs.
# The arrival case holds rev B's flat timing to a rev A reference with one clock pin moved, made
# from the listing of rev A's run at SS in functional mode (make flat-timing, which
# flat-timing-revb runs before these cases in make signoff).
ECO_CASE_DIR = $(ECO_DIR)/check_cases
ECO_CASES = cells_moved clock_net_rerouted partition_lef_changed partition_liberty_changed \
  partition_gds_changed start_not_route rtl_other_than_frozen patch_in_eco arrival_shifted

eco-checks-cases:
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)
	@status=0; \
	judge() { \
	  if [ $$2 -ne 0 ] && grep '^MISS' $$3 | grep -qv 'could not run'; then \
	    echo "caught: $$1: $$(grep -m1 '^MISS' $$3)"; \
	  else \
	    echo "not caught: $$1 exited $$2"; status=1; \
	  fi; \
	}; \
	cases=$(ECO_CASE_DIR); \
	$(call eco_list,$(ECO_START),$$cases/start) || status=1; \
	for case in $(ECO_CASES); do \
	  dir=$$cases/$$case; mkdir -p $$dir; made=0; result=0; \
	  case $$case in \
	  cells_moved|clock_net_rerouted) \
	    SOURCE=$(ECO_DIR)/final.odb RESULTS=$$dir taskset -c $(ECO_CPUS) $(PNR_RUN) tests/cases/eco/$$case.tcl > $$dir/make.log 2>&1 || made=1; \
	    [ $$made -eq 0 ] && { $(call eco_list,$$dir/final.odb,$$dir/final) || made=1; } ;; \
	  partition_lef_changed) \
	    SOURCE=$(REVA_REPORT) RESULTS=$$dir tclsh tests/cases/eco/$$case.tcl > $$dir/make.log 2>&1 || made=1 ;; \
	  partition_liberty_changed|start_not_route) \
	    SOURCE=$(ECO_DIR)/reports/inputs.sha256 RESULTS=$$dir tclsh tests/cases/eco/$$case.tcl > $$dir/make.log 2>&1 || made=1 ;; \
	  partition_gds_changed) \
	    taskset -c $(ECO_CPUS) $(KLAYOUT) -zz -r tests/cases/eco/$$case.py -rd source=$(ECO_DIR)/final.gds -rd results=$$dir > $$dir/make.log 2>&1 || made=1 ;; \
	  arrival_shifted) \
	    listing=$(REVA_FLAT_DIR)/func_slow.arrivals; \
	    [ $$listing -nt $(FLOW_DIR)/hitbuf/final.spef ] || { echo "no listing of rev A's arrivals newer than its top" > $$dir/make.log; made=1; }; \
	    [ $$made -eq 0 ] && { SOURCE=$$listing RESULTS=$$dir tclsh tests/cases/eco/$$case.tcl > $$dir/make.log 2>&1 || made=1; } ;; \
	  esac; \
	  if [ $$made -ne 0 ]; then echo "not made: $$case"; tail -3 $$dir/make.log; status=1; continue; fi; \
	  case $$case in \
	  cells_moved) $(call eco_cell_rule,$$cases/start,$$dir/final) > $$dir/check.log 2>&1 || result=$$? ;; \
	  clock_net_rerouted) $(call eco_clock_rule,$$cases/start,$$dir/final) > $$dir/check.log 2>&1 || result=$$? ;; \
	  partition_lef_changed) $(call eco_partition_rule,$$dir/report.json,$(ECO_DIR)/reports/inputs.sha256) > $$dir/check.log 2>&1 || result=$$? ;; \
	  partition_liberty_changed) $(call eco_partition_rule,$(REVA_REPORT),$$dir/inputs.sha256) > $$dir/check.log 2>&1 || result=$$? ;; \
	  partition_gds_changed) $(call eco_gds_rule,$$dir/final.gds) > $$dir/check.log 2>&1 || result=$$? ;; \
	  start_not_route) $(call eco_input_rule,$(ECO_FROZEN_COMMIT),$$dir/inputs.sha256,eco) > $$dir/check.log 2>&1 || result=$$? ;; \
	  rtl_other_than_frozen) $(call eco_input_rule,$(ECO_FROZEN_COMMIT)~1,$(ECO_DIR)/reports/inputs.sha256,eco) > $$dir/check.log 2>&1 || result=$$? ;; \
	  patch_in_eco) $(call eco_input_rule,$(ECO_FROZEN_COMMIT),$(ECO_DIR)/reports/inputs.sha256,tests/cases/eco/patched) > $$dir/check.log 2>&1 || result=$$? ;; \
	  arrival_shifted) FLAT_TOP=$(ECO_DIR) FLAT_SDC=constraints/hitbuf_revb.sdc FLAT_REFERENCE=$$dir/reference.arrivals \
	    $(call eco_flat_run,slow,func) > $$dir/check.log 2>&1 || result=$$? ;; \
	  esac; \
	  judge $$case $$result $$dir/check.log; \
	done; \
	exit $$status

# Flat timing of rev B: the ECO's top with the partitions' own netlists and parasitics, under
# rev B's budgets, at both corners and in both modes. Each run is held to rev A's arrival at every
# register's clock pin within 1 ps, besides the skew and insertion delay limits. Rev A's flat
# timing runs first (make flat-timing): its four runs are both rev A's verdict and rev B's
# reference, and a miss of rev A fails this target.
ECO_FLAT_DIR = $(ECO_DIR)/flat_timing
eco_flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) taskset -c $(ECO_CPUS) $(PNR_RUN) checks/flat_timing.tcl

.PHONY: flat-timing-revb
flat-timing-revb:
	@rm -rf $(ECO_FLAT_DIR)
	@mkdir -p $(ECO_FLAT_DIR)
	@status=0; \
	echo "== flat timing of rev A"; \
	$(MAKE) --no-print-directory flat-timing || { echo "MISS  flat timing of rev A"; status=1; }; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "== flat timing of rev B, $$mode, $$corner"; \
	    reference=$(REVA_FLAT_DIR)/$${mode}_$$corner.arrivals; \
	    if [ ! -s $$reference ]; then \
	      echo "MISS  rev B, $$mode, $$corner: no clock arrivals of rev A to compare with"; \
	      status=1; \
	      continue; \
	    fi; \
	    report=$(ECO_FLAT_DIR)/revb_$${mode}_$$corner; \
	    FLAT_TOP=$(ECO_DIR) FLAT_SDC=constraints/hitbuf_revb.sdc FLAT_REFERENCE=$$reference \
	      FLAT_ARRIVALS=$$report.arrivals $(call eco_flat_run,$$corner,$$mode) > $$report.txt 2>&1 || status=1; \
	    grep -E '^(pass|MISS|level|all|top|u_|pin|spread|arrivals|flat timing)' $$report.txt; \
	    grep -q '^flat timing: pass' $$report.txt || { tail -3 $$report.txt; status=1; }; \
	  done; \
	done; \
	exit $$status

# The ECO's own checks beside its sign-off run, for make signoff to call after that run:
# equivalence with the frozen RTL, flat timing and the ECO rules.
.PHONY: eco-own
eco-own:
	@status=0; \
	for target in eco-equiv flat-timing-revb eco-checks; do \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result=MISS; status=1; fi; \
	  echo "$$result  $$target"; \
	done; \
	exit $$status
