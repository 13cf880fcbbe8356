# Static IR drop of the hierarchy, judged in two shares that add (checks/ir/ir_share.py).
#
# make ir-landings    writes the landing points of the top's M7 straps on each partition's M6
#                     pins from the top's power grid, for the partitions' sign-off
#                     configurations (committed as signoff/NAME_landings.toml, held by
#                     [[rebuilt]])
# make ir-share-a     the top's share on rev A and the sum with the partitions' own runs
# make ir-share-b     the same on the rev B ECO's database
# make ir-share-metalfix, ir-share-metalfix-revb
#                     the same on the metal fix's tops, with its fixed partitions' own runs
# make ir-share-cases bad inputs on which the check must fail
# make ir-top-reference  the layout tool's own model of the partitions, for comparison
# make ir-estimate    an estimate of the top's share before sign-off, on a layout of the top

IR_DIR = $(BUILD)/ir_share
IR_CPUS ?= $(FLOW_CPUS)
IR_PARTITIONS = --partition hitbuf_bank=$(SIGNOFF_DIR)/hitbuf_bank --partition hitbuf_anyhit=$(SIGNOFF_DIR)/hitbuf_anyhit
ir_share_command = taskset -c $(IR_CPUS) python3 checks/ir/ir_share.py --pnr "$(PNR)" --threads $(THREADS)
ir_share = $(ir_share_command) $(IR_PARTITIONS)

.PHONY: ir-landings ir-share-a ir-share-b ir-share-cases
ir-landings: hitbuf-power_grid
	@mkdir -p $(IR_DIR)
	printf 'read_db %s\nset results %s\nsource checks/ir/landings.tcl\n' \
	  $(FLOW_DIR)/hitbuf/power_grid.odb $(FLOW_DIR)/hitbuf > $(IR_DIR)/landings_run.tcl
	$(PNR_RUN) $(IR_DIR)/landings_run.tcl > $(IR_DIR)/landings.log 2>&1 || { tail -5 $(IR_DIR)/landings.log; exit 1; }
	@grep '^landings of' $(IR_DIR)/landings.log

ir-share-a:
	$(ir_share) --top-db $(FLOW_DIR)/hitbuf/final.odb --top-signoff $(SIGNOFF_DIR)/hitbuf --out $(IR_DIR)/rev_a

ir-share-b:
	$(ir_share) --top-db $(ECO_DIR)/final.odb --top-signoff $(SIGNOFF_DIR)/hitbuf_revb --out $(IR_DIR)/rev_b

# the metal fix: its tops and its fixed partitions' own sign-off runs; the fix changes no cell and
# no supply wire, so the landing points are the base's
IR_PARTITIONS_METALFIX = --partition hitbuf_bank=$(SIGNOFF_DIR)/hitbuf_bank_metalfix \
  --partition hitbuf_anyhit=$(SIGNOFF_DIR)/hitbuf_anyhit_metalfix
ir_share_metalfix = $(ir_share_command) $(IR_PARTITIONS_METALFIX)

.PHONY: ir-share-metalfix ir-share-metalfix-revb
ir-share-metalfix:
	$(ir_share_metalfix) --top-db $(METALFIX_LAYOUT_DIR)/hitbuf/final.odb --top-signoff $(SIGNOFF_DIR)/hitbuf_metalfix \
	  --out $(IR_DIR)/rev_a_metalfix

ir-share-metalfix-revb:
	$(ir_share_metalfix) --top-db $(METALFIX_LAYOUT_DIR)/hitbuf_revb/final.odb --top-signoff $(SIGNOFF_DIR)/hitbuf_revb_metalfix \
	  --out $(IR_DIR)/rev_b_metalfix

# Each case changes one input of the rev A check and must end in a failure that names it. A grade
# or derivative (IR_VARIANT) has its runs under NAME_VARIANT in SIGNOFF_DIR, its top in
# IR_CASE_TOP_DB, and its own options of the check (IR_CASE_OPTIONS).
IR_CASE_DIR = $(IR_DIR)/cases
IR_VARIANT ?=
IR_CASE_TOP_DB ?= $(FLOW_DIR)/hitbuf/final.odb
IR_CASE_OPTIONS ?=
ir_case_run = $(SIGNOFF_DIR)/$(1)$(if $(IR_VARIANT),_$(IR_VARIANT))
ir_case_partitions = --partition hitbuf_bank=$(call ir_case_run,hitbuf_bank) \
  --partition hitbuf_anyhit=$(call ir_case_run,hitbuf_anyhit)
ir-share-cases:
	@rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)
	@sh checks/ir/make_cases.sh $(IR_CASE_DIR) $(SIGNOFF_DIR) $(IR_VARIANT) > $(IR_CASE_DIR)/make.log 2>&1 || { cat $(IR_CASE_DIR)/make.log; exit 1; }
	@status=0; \
	judge() { \
	  result=0; \
	  $(ir_share_command) $(IR_CASE_OPTIONS) --top-db $(IR_CASE_TOP_DB) "$$@" > $(IR_CASE_DIR)/$$case.log 2>&1 || result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "$$expect" $(IR_CASE_DIR)/$$case.log; then \
	    echo "caught: $$case: $$(grep -m1 "$$expect" $(IR_CASE_DIR)/$$case.log)"; \
	  else \
	    echo "not caught: $$case exited $$result"; status=1; \
	  fi; \
	}; \
	case=partition_over; expect='hitbuf_bank .*FAIL$$'; \
	judge --top-signoff $(call ir_case_run,hitbuf) --partition hitbuf_bank=$(IR_CASE_DIR)/partition_over/hitbuf_bank \
	  --partition hitbuf_anyhit=$(call ir_case_run,hitbuf_anyhit) --out $(IR_CASE_DIR)/partition_over/out; \
	case=top_power_high; expect='^VDD .*FAIL$$'; \
	judge --top-signoff $(IR_CASE_DIR)/top_power_high $(ir_case_partitions) --out $(IR_CASE_DIR)/top_power_high/out; \
	case=landing_moved; expect='differ from'; \
	judge --top-signoff $(call ir_case_run,hitbuf) $(ir_case_partitions) --landings-dir $(IR_CASE_DIR)/landing_moved \
	  --out $(IR_CASE_DIR)/landing_moved/out; \
	case=current_missing; expect='No such file\|missing\|Errno'; \
	judge --top-signoff $(call ir_case_run,hitbuf) --partition hitbuf_bank=$(IR_CASE_DIR)/current_missing/hitbuf_bank \
	  --partition hitbuf_anyhit=$(call ir_case_run,hitbuf_anyhit) --out $(IR_CASE_DIR)/current_missing/out; \
	exit $$status

# Reference runs of the layout tool's analysis of rev A, for the run record: each partition
# drawing its whole sign-off power through its own instance (the model of a hardened block that
# the tool itself applies), and the top's own cells alone. Not a check; it prints the drops.
.PHONY: ir-top-reference
ir-top-reference:
	@mkdir -p $(IR_DIR)/reference
	python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["figures"]["power_mw"]; a = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
	  print("\n".join([f"u_bank{i},{b / 1000}" for i in range(4)] + [f"u_anyhit,{a / 1000}"]))' \
	  $(SIGNOFF_DIR)/hitbuf_bank/report.json $(SIGNOFF_DIR)/hitbuf_anyhit/report.json > $(IR_DIR)/reference/at_instances.csv
	printf 'u_bank0,0\nu_bank1,0\nu_bank2,0\nu_bank3,0\nu_anyhit,0\n' > $(IR_DIR)/reference/none.csv
	@for model in at_instances none; do \
	  for net in VDD VSS; do \
	    IR_DB=$(FLOW_DIR)/hitbuf/final.odb IR_NET=$$net IR_VOLTS=0.7 IR_TOP_POWER=$(SIGNOFF_DIR)/hitbuf/power/instances.tsv \
	    IR_SOURCES=$(IR_DIR)/rev_a/$$net.vsrc IR_OUT=$(IR_DIR)/reference/$${model}_$$net IR_PARTITIONS_AT_CENTRE=1 \
	    IR_PARTITION_POWER=$(IR_DIR)/reference/$$model.csv taskset -c $(IR_CPUS) $(PNR) -threads $(THREADS) -exit checks/ir/top_drop.tcl \
	      > $(IR_DIR)/reference/$${model}_$$net.log 2>&1 || { echo "reference run $$model $$net failed"; exit 1; }; \
	    echo "$$model $$net: $$(grep -h 'Percentage drop' $(IR_DIR)/reference/$${model}_$$net.log)"; \
	  done; \
	done

# Estimate of the top's share before the partitions and the top are signed off
# (checks/ir/estimate_share.py), on the top's layout at IR_ESTIMATE_STAGE and the partitions'
# final layouts. The powers are release 1.3's sign-off figures (commit db6bb9c): each partition's
# IR power with its register files' part, and the top's own cells. A derivative takes them for its
# own partitions, which have the same register files at the same access rates. Not a check; it
# prints the drops.
IR_ESTIMATE_STAGE ?= global_route
IR_ESTIMATE_POWER = hitbuf_bank:33.754,28.337 hitbuf_anyhit:7.307,5.603
IR_ESTIMATE_TOP_MW = 9.263

.PHONY: ir-estimate
ir-estimate:
	taskset -c $(IR_CPUS) python3 checks/ir/estimate_share.py --pnr "$(PNR)" --threads $(THREADS) \
	  --top-db $(FLOW_DIR)/hitbuf/$(IR_ESTIMATE_STAGE).odb --top-sources $(FLOW_DIR)/hitbuf/reports/power_sources.toml \
	  $(foreach entry,$(IR_ESTIMATE_POWER),--partition $(word 1,$(subst :, ,$(entry)))=$(call partition_dir,$(word 1,$(subst :, ,$(entry))))/final.odb,$(word 2,$(subst :, ,$(entry)))) \
	  --top-mw $(IR_ESTIMATE_TOP_MW) --out $(IR_DIR)/estimate$(flow_suffix)_$(IR_ESTIMATE_STAGE)
