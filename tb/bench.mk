include tools/sim.mk

BENCH_DIR := $(BUILD)/bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace("+", "").replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SOURCES := model/hitbuf_model_pkg.sv tb/hitbuf_tb_pkg.sv tb/hitbuf_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

# the macro model and the clock gate cell stand in for the kit's views
# The kept cells of the metal-fix modules (inverters, gates and ties) take the platform's own
# models, read in place.
KIT_CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_MODELS := tb/fakeregfile_128x64.sv tb/kit/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS)

TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 0.937

.PHONY: bench bench-one bench-fourstate model-test

$(BENCH_DIR)/obj/hitbuf_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module hitbuf_tb -Itb -Mdir $(BENCH_DIR)/obj -o hitbuf_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# every run of design.json, each logged; a run passes on its last line
bench: $(BENCH_DIR)/obj/hitbuf_tb
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' ' | sed 's/\([a-z_]*=\)/+\1/g'); \
		start=$$(date +%s.%N); \
		$< $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -1); \
		printf '%-22s %-12s %6.1f s\n' $$run "$$last" $$seconds; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/*.log; \
	exit $$failed

bench-one: $(BENCH_DIR)/obj/hitbuf_tb
	mkdir -p $(BENCH_DIR)/logs
	$< +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/logs/one_$(TEST)_$(SEED).log | tail -60

# the same bench in the four-state simulator
bench-fourstate:
	mkdir -p $(BENCH_DIR)/fourstate
	$(BENCH_FOURSTATE) --top hitbuf_tb --timescale 1ns/1ps -Itb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/fourstate/$(TEST)_$(SEED).log | tail -60

$(BENCH_DIR)/model/model_test: model/hitbuf_model_pkg.sv model/tests/model_test.sv rtl/hitbuf_pkg.sv
	mkdir -p $(BENCH_DIR)/model
	$(BENCH_VERILATOR) --top-module model_test -Mdir $(BENCH_DIR)/model -o model_test \
		rtl/hitbuf_pkg.sv model/hitbuf_model_pkg.sv model/tests/model_test.sv > $(BENCH_DIR)/model/build.log 2>&1 \
		|| (tail -30 $(BENCH_DIR)/model/build.log; false)

model-test: $(BENCH_DIR)/model/model_test
	$<
