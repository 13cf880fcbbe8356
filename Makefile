# etrog-hitbuf build. build/ is a link to a cache folder outside the checkout.

BUILD ?= build
THREADS ?= 8

.PHONY: all rtl bench model flow signoff clean rebuild
all: bench

include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/derivative/derivative.mk
-include tests/begin_spread/begin_spread.mk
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

# Every result from committed files in one command: the release's base and metal fix with their
# sign-off, project checks and hand-off views, then the 1200 grade's, then the 32-ray derivative's.
# make signoff writes the release's and the fix's views, make signoff-1200 the grade's and make
# signoff-r32 the derivative's, so make handoff is not run again. Each part runs even where the one
# before it misses, and the target fails if any did.
.PHONY: rebuild
rebuild:
	@status=0; \
	for target in signoff signoff-1200 signoff-r32; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS  make $$target"; status=1; }; \
	done; \
	exit $$status
