# Rev B ECO on the routed top: make eco writes build/eco/final.{def,gds,v,spef}.
# The stages run on a copy of the routed database, so the rev A build stays as make left it.

ECO_DIR = $(BUILD)/eco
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
