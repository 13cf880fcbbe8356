# Kept cells of the metal-fix modules in a level's synthesized netlist: make check-kept LEVEL=NAME.
# make check-kept-cases and check-kept-synth-case show that the check and the synthesis script's
# guard fail on inputs with one fault each. GRADE=1200 checks the grade's netlists.

KEPT_DIR = $(BUILD)/kept$(grade_suffix)

.PHONY: check-kept check-kept-cases check-kept-synth-case
check-kept:
	@test -n "$(LEVEL)" || { echo "check-kept needs LEVEL=hitbuf_bank, hitbuf_anyhit or hitbuf"; exit 1; }
	@mkdir -p $(KEPT_DIR)
	@tclsh checks/kept/kept_cells.tcl $(LEVEL) $(FLOW_DIR)/$(LEVEL)/synth.v > $(KEPT_DIR)/$(LEVEL).txt 2>&1; \
	  result=$$?; cat $(KEPT_DIR)/$(LEVEL).txt; exit $$result

# Each case breaks one level's netlist at one kept cell, and is caught only when the check exits 1
# with a miss that names that cell. The reconnection is the abort fix's move of u_keep_end/B from
# kind_n[0] to kind[1], which the base must not pass.
KEPT_CASES = \
  remove:hitbuf_anyhit:u_rsp.u_kind_decode.u_keep_bank1 \
  unread:hitbuf:u_csr.u_revision.u_keep_rev0 \
  unread:hitbuf:u_csr.u_error_enable.u_keep_on \
  reconnect:hitbuf_bank:u_rsp.u_kind_decode.u_keep_end:B:u_rsp.u_kind_decode.u_keep_end/A

check-kept-cases:
	@mkdir -p $(KEPT_DIR)/cases
	@status=0; \
	for entry in $(KEPT_CASES); do \
	  case=$$(echo $$entry | cut -d: -f1); level=$$(echo $$entry | cut -d: -f2); cell=$$(echo $$entry | cut -d: -f3); \
	  pin=$$(echo $$entry | cut -d: -f4); other=$$(echo $$entry | cut -d: -f5); \
	  name=$$case-$$(echo $$cell | sed 's/.*\.//'); broken=$(KEPT_DIR)/cases/$$name.v; \
	  tclsh checks/kept/break_netlist.tcl $(FLOW_DIR)/$$level/synth.v $$broken $$case $$cell $$pin $$other \
	    || { echo "not made: $$name"; status=1; continue; }; \
	  result=0; \
	  tclsh checks/kept/kept_cells.tcl $$level $$broken > $(KEPT_DIR)/cases/$$name.txt 2>&1 || result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "^MISS $$cell" $(KEPT_DIR)/cases/$$name.txt; then \
	    echo "caught: $$name: $$(grep -m1 "^MISS $$cell" $(KEPT_DIR)/cases/$$name.txt)"; \
	  else \
	    echo "not caught: $$name exited $$result"; status=1; \
	  fi; \
	done; \
	exit $$status

# The synthesis script's own guard, on a copy of the RTL in which ah_rsp no longer reads the
# decode's is_ignore: u_keep_ignore stays, as dont_touch, but nothing reads its output, so the
# any-hit partition's synthesis must stop and name it.
KEPT_SYNTH_CASE = $(KEPT_DIR)/cases/synth_unread

check-kept-synth-case:
	@rm -rf $(KEPT_SYNTH_CASE)
	@mkdir -p $(KEPT_SYNTH_CASE)/source/flow $(KEPT_SYNTH_CASE)/source/tools $(KEPT_SYNTH_CASE)/results/reports
	@cp -r rtl $(KEPT_SYNTH_CASE)/source/
	@cp -r flow/common flow/settings $(KEPT_SYNTH_CASE)/source/flow/
	@cp $(SYNTH_SCRIPT) $(KEPT_SYNTH_CASE)/source/tools/
	@sed -i 's/ev_ignore <= check_hit & is_ignore;/ev_ignore <= check_hit \& (in_kind == KIND_IGNORE);/' \
	  $(KEPT_SYNTH_CASE)/source/rtl/ah_rsp.sv
	@grep -q 'KIND_IGNORE);' $(KEPT_SYNTH_CASE)/source/rtl/ah_rsp.sv || { echo "not made: synth_unread"; exit 1; }
	@result=0; \
	cd $(KEPT_SYNTH_CASE)/source && LEVEL=hitbuf_anyhit STAGE=synth RESULTS=$(abspath $(KEPT_SYNTH_CASE)/results) \
	  THREADS=$(THREADS) FLOW_DIR=$(abspath $(FLOW_DIR)) SDC=$(abspath constraints/hitbuf_anyhit.sdc) \
	  $(FLOW_PIN) $(SYNTH_RUN) > $(abspath $(KEPT_SYNTH_CASE))/synth.log 2>&1 || result=$$?; \
	cd $(CURDIR); \
	if [ $$result -ne 0 ] && grep -q '^MISS u_rsp.u_kind_decode.u_keep_ignore: ' $(KEPT_SYNTH_CASE)/results/reports/synth_kept.txt; then \
	  echo "caught: synth_unread: $$(grep -m1 '^MISS' $(KEPT_SYNTH_CASE)/results/reports/synth_kept.txt)"; \
	else \
	  echo "not caught: synth_unread: synthesis exited $$result"; exit 1; \
	fi
