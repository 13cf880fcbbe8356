# etrog-hitbuf build. build/ is a link to a cache folder outside the checkout.

BUILD ?= build
THREADS ?= 8

.PHONY: all rtl bench model flow signoff clean
all: bench

include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tools/equiv.mk
-include eco/eco.mk
-include eco/metalfix/source/source.mk
-include eco/metalfix/layout/layout.mk
-include handoff/handoff.mk
-include checks/checks.mk
-include protocol/model.mk
-include doc/pictures.mk

clean:
	rm -rf $(BUILD)/*
