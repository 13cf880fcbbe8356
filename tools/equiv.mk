# Equivalence of a level's placed netlist with its RTL: make equiv-LEVEL.
# The netlist is the one that global placement wrote, so the check follows the landing flow.

EQUIV_DIR = $(BUILD)/equiv
EQUIV_STAGE ?= global_place
EQUIV_LEVELS = hitbuf_bank hitbuf_anyhit hitbuf

equiv_clocks_hitbuf_bank = clk
equiv_clocks_hitbuf_anyhit = clk
equiv_clocks_hitbuf = clk reg_clk

# the top sees its partitions at their pins
equiv_boxes_hitbuf = hitbuf_bank hitbuf_anyhit

# the slow corner's libraries, in the flow's own order
EQUIV_LIBERTY = $(shell echo 'source flow/common/libraries.tcl; puts $$slow_libs' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder with its inputs in in/.
define level_equiv
.PHONY: equiv-$(1)
equiv-$(1): $(1)-$(EQUIV_STAGE)
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	  $(foreach box,$(equiv_boxes_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; false; }
	LEVEL_DB=$(FLOW_DIR)/$(1)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/$(1)/in/net.v \
	  $(PNR_RUN) tools/equiv/netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/netlist.log; false; }
	cp -r $(FLOW_DIR)/$(1)/synth_hints $(EQUIV_DIR)/$(1)/in/hints
	EQUIV_THREADS=$(THREADS) sh tools/equiv/job.sh $(1) "$(equiv_clocks_$(1))" "$(EQUIV_LIBERTY)" > $(EQUIV_DIR)/$(1)/job.yaml
	@cd $$$$(realpath $(EQUIV_DIR)/$(1)) && start=$$$$(date +%s) && \
	  { $(FLOW_PIN) $(EQUIV) --config job.yaml > run.log 2>&1; result=$$$$?; } ; \
	  grep -m1 'Verdict' run.log | sed 's/.*Verdict/verdict/'; \
	  echo "equivalence of $(1) at $(EQUIV_STAGE): exit $$$$result in $$$$(( $$$$(date +%s) - start )) s"; \
	  exit $$$$result
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call level_equiv,$(level))))
