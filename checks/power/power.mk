# Reports of the register files' clock gating: each macro clock pin's gate, enable slack and slew
# on a level's finished layout at the slow corner (make macro-clocks LEVEL=..., GRADE=1200 for the
# grade), and the power breakdown of sign-off results (checks/power/breakdown.py).

.PHONY: macro-clocks
macro-clocks:
	@test -n "$(LEVEL)" || { echo "macro-clocks needs LEVEL=hitbuf_bank or hitbuf_anyhit"; exit 1; }
	@test -e $(FLOW_DIR)/$(LEVEL)/finish.odb || { echo "MISS  no finished layout of $(LEVEL) in $(FLOW_DIR)"; exit 1; }
	@report=$(FLOW_DIR)/$(LEVEL)/reports/macro_clocks.txt; \
	$(call stage_env,$(LEVEL),views) $(FLOW_PIN) $(PNR_RUN) checks/power/macro_clocks.tcl > $$report.log 2>&1 \
	  || { tail -5 $$report.log; echo "MISS  macro clocks of $(LEVEL): the report did not run"; exit 1; }; \
	grep -E '^(macro|u_|worst)' $$report.log > $$report; \
	grep -q '^worst gate enable slack' $$report || { echo "MISS  macro clocks of $(LEVEL): no summary line"; exit 1; }; \
	cat $$report

# the power breakdown of a finished sign-off: the top, its partitions and every register file,
# from the command's figures, instances and activity (run record "Power breakdown of release 1.2")
.PHONY: power-breakdown power-breakdown-1200
power-breakdown:
	python3 checks/power/breakdown.py $(SIGNOFF_DIR)/hitbuf_bank $(SIGNOFF_DIR)/hitbuf_anyhit $(SIGNOFF_DIR)/hitbuf \
	  > $(SIGNOFF_DIR)/power_breakdown.txt
	@cat $(SIGNOFF_DIR)/power_breakdown.txt

power-breakdown-1200:
	python3 checks/power/breakdown.py $(GRADE_SIGNOFF_DIR)/hitbuf_bank_1200 $(GRADE_SIGNOFF_DIR)/hitbuf_anyhit_1200 \
	  $(GRADE_SIGNOFF_DIR)/hitbuf_1200 > $(GRADE_SIGNOFF_DIR)/power_breakdown.txt
	@cat $(GRADE_SIGNOFF_DIR)/power_breakdown.txt
