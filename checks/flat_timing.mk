# Bad inputs of the flat timing verdicts: rev A's (make flat-timing) and the metal fix's base run
# (eco/metalfix/layout/flat_timing.sh). Each bad top is a real top whose clock net to u_bank0's
# clk pin is made slow in its parasitics, by a script in tests/cases/flat_timing/. A case runs
# the real check on it and counts as caught only when the check exits non-zero on the MISS line
# of the figure that the case names; a check that could not run catches nothing.
# The metal fix's fixed top is then held to a slow base and misses too, so its case is caught only
# on a MISS line of the base's own verdict.
FLAT_CASE_DIR = $(BUILD)/flat_timing_cases
FLAT_CASE_INSTANCE = u_bank0

FLAT_CASES = skew_slow_func hold_fast_shift metalfix_base

# the tops that the cases break: rev A's, and the metal fix's copy of it as its base
flat_case_source_reva = $(FLOW_DIR)/hitbuf
flat_case_source_metalfix_base = $(METALFIX_LAYOUT_DIR)/base/hitbuf

.PHONY: flat-timing-cases
flat-timing-cases:
	@rm -rf $(FLAT_CASE_DIR)
	@mkdir -p $(FLAT_CASE_DIR)
	@status=0; \
	cases=$(FLAT_CASE_DIR); \
	for top in reva metalfix_base; do \
	  case $$top in \
	  reva) source=$(flat_case_source_reva) ;; \
	  metalfix_base) source=$(flat_case_source_metalfix_base) ;; \
	  esac; \
	  SOURCE=$$source INSTANCE=$(FLAT_CASE_INSTANCE) RESULTS=$$cases/$$top \
	    tclsh tests/cases/flat_timing/bank_clock_slow.tcl > $$cases/$$top.log 2>&1 \
	    || { echo "not made: $$top"; tail -3 $$cases/$$top.log; status=1; }; \
	done; \
	for case in $(FLAT_CASES); do \
	  dir=$$cases/$$case; mkdir -p $$dir; result=0; \
	  case $$case in \
	  skew_slow_func) \
	    top=reva; figure="skew across the hierarchy, slow, func"; \
	    [ -s $$cases/$$top/final.spef ] && { FLOW_DIR=$(FLOW_DIR) FLAT_TOP=$$cases/$$top \
	      $(call flat_timing_run,slow,func) > $$dir/check.log 2>&1 || result=$$?; } ;; \
	  hold_fast_shift) \
	    top=reva; figure="hold worst slack, fast, shift"; \
	    [ -s $$cases/$$top/final.spef ] && { FLOW_DIR=$(FLOW_DIR) FLAT_TOP=$$cases/$$top \
	      $(call flat_timing_run,fast,shift) > $$dir/check.log 2>&1 || result=$$?; } ;; \
	  metalfix_base) \
	    top=metalfix_base; figure="base: skew across the hierarchy, slow, func"; \
	    [ -s $$cases/$$top/final.spef ] && { $(METALFIX_FLAT_ENV) sh eco/metalfix/layout/flat_timing.sh $$cases/$$top \
	      $(METALFIX_LAYOUT_DIR)/hitbuf constraints/hitbuf.sdc $$dir/flat > $$dir/check.log 2>&1 || result=$$?; } ;; \
	  esac; \
	  if [ ! -s $$cases/$$top/final.spef ]; then \
	    echo "not made: $$case"; status=1; \
	  elif [ $$result -ne 0 ] && grep -q "^MISS  $$figure " $$dir/check.log; then \
	    echo "caught: $$case: $$(grep -m1 "^MISS  $$figure " $$dir/check.log | tr -s ' ')"; \
	  else \
	    echo "not caught: $$case exited $$result"; status=1; \
	  fi; \
	done; \
	exit $$status
