# Spare clusters on a level's finished layout: make check-spares LEVEL=NAME [GRADE=1200].

SPARES_CHECK = $(OPENROAD) -no_init -no_splash -exit

.PHONY: check-spares check-spares-cases
check-spares:
	@test -n "$(LEVEL)" || { echo "check-spares needs LEVEL=hitbuf_bank, hitbuf_anyhit or hitbuf"; exit 1; }
	@test -e $(FLOW_DIR)/$(LEVEL)/final.def || { echo "MISS  no final layout of $(LEVEL) in $(FLOW_DIR)/$(LEVEL)"; exit 1; }
	@echo "== spares: $(FLOW_DIR)/$(LEVEL)/final.def"
	@output=$$(LEVEL=$(LEVEL) DEF=$(FLOW_DIR)/$(LEVEL)/final.def FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) \
	  $(SPARES_CHECK) checks/spares/spares.tcl 2>&1); result=$$?; \
	echo "$$output" | grep -v '^\[INFO\|^$$'; \
	[ $$result -eq 0 ] && echo "spare checks of $(LEVEL): pass" || echo "spare checks of $(LEVEL): MISS"; \
	exit $$result

# The bad input is the bank's finished layout without cluster 0, in the core's south-west
# corner. The case counts as caught only when the check ran to its verdict and named the cluster.
SPARES_CASE_DIR = $(BUILD)/spares_cases
check-spares-cases:
	@test -e $(FLOW_DIR)/hitbuf_bank/final.def || { echo "not made: no final layout of hitbuf_bank in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(SPARES_CASE_DIR)
	@LEVEL=hitbuf_bank DEF=$(FLOW_DIR)/hitbuf_bank/final.def FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) CLUSTER=0 \
	  CASE_DEF=$(SPARES_CASE_DIR)/cluster_removed_bank.def \
	  $(SPARES_CHECK) tests/cases/spares/remove_cluster.tcl > $(SPARES_CASE_DIR)/make.log 2>&1 || \
	  { tail -5 $(SPARES_CASE_DIR)/make.log; echo "not made: cluster_removed_bank"; exit 1; }
	@output=$$(LEVEL=hitbuf_bank DEF=$(SPARES_CASE_DIR)/cluster_removed_bank.def FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) \
	  $(SPARES_CHECK) checks/spares/spares.tcl 2>&1); result=$$?; \
	echo "$$output" > $(SPARES_CASE_DIR)/verdict.txt; \
	if [ $$result -ne 0 ] && echo "$$output" | grep -q '^MISS  cluster 0 has 0 of 13 cells'; then \
	  echo "caught: cluster_removed_bank: $$(echo "$$output" | grep '^MISS' | head -3 | tr -s ' ' | paste -sd ';')"; \
	else \
	  echo "not caught: check-spares on cluster_removed_bank exited $$result"; exit 1; \
	fi
