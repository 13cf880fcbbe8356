# Scan shift simulation of a level's newest stitched layout: make scan-flush LEVEL=NAME.
# The top's run takes its partitions' newest netlists too, so every chain at its ports is flushed.
# Each level's layout is where the flow keeps it (partition_dir): a derivative's top takes the
# release's any-hit partition from the release's folder.

SCAN_DIR = $(BUILD)/scan
SCAN_STITCHED_STAGES = scan_stitch place cts global_route route finish
scan_newest_db = $(lastword $(foreach stage,$(SCAN_STITCHED_STAGES),$(wildcard $(call partition_dir,$(1))/$(stage).odb)))

scan_partitions_hitbuf = hitbuf_bank hitbuf_anyhit
scan_clocks_hitbuf = clk reg_clk
scan_clocks_hitbuf_bank = clk
scan_clocks_hitbuf_anyhit = clk

# stitch reports in the order of scan_in: the top's own chains, four per bank, then the any-hit
# partition's
scan_reports_hitbuf = hitbuf hitbuf_bank hitbuf_bank hitbuf_bank hitbuf_bank hitbuf_anyhit
scan_reports_hitbuf_bank = hitbuf_bank
scan_reports_hitbuf_anyhit = hitbuf_anyhit
scan_report_files = $(foreach level,$(scan_reports_$(1)),$(call partition_dir,$(level))/reports/scan_chains.txt)

# cell models from the slow corner's Liberty; the clock gates come from tb/kit
SCAN_LIBERTY = $(shell echo 'source flow/common/libraries.tcl; puts [lsearch -all -inline -not $$slow_libs *fakeregfile*]' | \
  PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
SCAN_CELLS = $(SCAN_DIR)/cells.v

# models of both register file sizes; the flush binds its watch into each
SCAN_MACRO_MODELS = tb/fakeregfile_128x64.sv model/fakeregfile_64x64.sv

$(SCAN_CELLS): flow/common/libraries.tcl
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# scan-simulate runs the bench on SCAN_RUN/NETLISTS and passes only on the bench's closing pass
.PHONY: scan-flush scan-simulate scan-flush-cases
scan-flush:
	@test -n "$(LEVEL)" || { echo "scan-flush needs LEVEL=hitbuf_bank, hitbuf_anyhit or hitbuf"; exit 1; }
	@mkdir -p $(SCAN_DIR)/$(LEVEL)
	@$(foreach level,$(LEVEL) $(scan_partitions_$(LEVEL)), \
	  test -n "$(call scan_newest_db,$(level))" || { echo "scan flush of $(LEVEL): MISS, no stitched layout of $(level)"; exit 1; }; \
	  echo "$(level): $(call scan_newest_db,$(level))"; \
	  LEVEL_DB=$(call scan_newest_db,$(level)) NETLIST=$(SCAN_DIR)/$(LEVEL)/$(level).v \
	    $(PNR_RUN) tests/scan/netlist.tcl > $(SCAN_DIR)/$(LEVEL)/$(level)_netlist.log 2>&1 || \
	    { tail -20 $(SCAN_DIR)/$(LEVEL)/$(level)_netlist.log; exit 1; };)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-simulate SCAN_RUN=$(SCAN_DIR)/$(LEVEL) \
	  NETLISTS="$(foreach level,$(LEVEL) $(scan_partitions_$(LEVEL)),$(SCAN_DIR)/$(LEVEL)/$(level).v)"

scan-simulate: $(SCAN_CELLS)
	@tclsh tests/scan/bench.tcl $(LEVEL) $(SCAN_RUN) "$(NETLISTS)" "$(call scan_report_files,$(LEVEL))" "$(scan_clocks_$(LEVEL))"
	@printf '%s\n' +incdir+$(SCAN_RUN) $(SCAN_CELLS) tb/kit/ICGx1_ASAP7_75t_R.sv $(SCAN_RUN)/clock_gates.sv \
	  $(SCAN_MACRO_MODELS) $(NETLISTS) tests/scan/scan_flush.sv > $(SCAN_RUN)/files.f
	@start=$$(date +%s); \
	$(BENCH_FOURSTATE) -f $(SCAN_RUN)/files.f --top scan_flush > $(SCAN_RUN)/sim.log 2>&1; result=$$?; \
	grep '^scan \|^chain \|^macro ' $(SCAN_RUN)/sim.log; \
	echo "simulation of $(LEVEL): exit $$result in $$(( $$(date +%s) - start )) s"; \
	[ $$result -eq 0 ] && grep -q '^scan flush of .*: pass$$' $(SCAN_RUN)/sim.log || \
	  { grep -q '^scan flush of ' $(SCAN_RUN)/sim.log || tail -20 $(SCAN_RUN)/sim.log; exit 1; }

# The bad input is a level's netlist with one flop taken out of chain 1: the any-hit partition's,
# or SCAN_CASE_LEVEL's (the derivative's bank). The case counts as caught only when the bench ran
# to its verdict and missed that chain.
SCAN_CASE_LEVEL ?= hitbuf_anyhit
SCAN_CASE_DIR = $(SCAN_DIR)/case_short_chain
scan-flush-cases:
	@mkdir -p $(SCAN_CASE_DIR)
	@db=$(call scan_newest_db,$(SCAN_CASE_LEVEL)); test -n "$$db" || { echo "no stitched layout of $(SCAN_CASE_LEVEL)"; exit 1; }; \
	LEVEL_DB=$$db NETLIST=$(SCAN_CASE_DIR)/$(SCAN_CASE_LEVEL)_stitched.v \
	  $(PNR_RUN) tests/scan/netlist.tcl > $(SCAN_CASE_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_CASE_DIR)/netlist.log; exit 1; }
	@tclsh tests/cases/scan/short_chain.tcl $(SCAN_CASE_DIR)/$(SCAN_CASE_LEVEL)_stitched.v $(SCAN_CASE_DIR)/$(SCAN_CASE_LEVEL).v 1
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-simulate LEVEL=$(SCAN_CASE_LEVEL) SCAN_RUN=$(SCAN_CASE_DIR) \
	    NETLISTS=$(SCAN_CASE_DIR)/$(SCAN_CASE_LEVEL).v > $(SCAN_CASE_DIR)/verdict.txt 2>&1; then \
	  echo "not caught: the flush passed a chain with a flop taken out"; exit 1; \
	fi; \
	if grep -q '^scan $(SCAN_CASE_LEVEL) chain 1 .*: MISS' $(SCAN_CASE_DIR)/verdict.txt && \
	    grep -q '^scan $(SCAN_CASE_LEVEL) chain 0 .*: pass' $(SCAN_CASE_DIR)/verdict.txt; then \
	  echo "caught: $$(grep -m1 '^scan $(SCAN_CASE_LEVEL) chain 1' $(SCAN_CASE_DIR)/verdict.txt)"; \
	else \
	  cat $(SCAN_CASE_DIR)/verdict.txt; echo "not caught: the flush failed, but not on chain 1 alone"; exit 1; \
	fi
