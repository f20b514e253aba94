# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE ?= build/cfr_slice
HANDOFF_TOP ?= build/cfr_top

.PHONY: levels handoff

# Build the slice to GDS with its abstract from the routed database, then the top on it
levels:
	$(MAKE) --no-print-directory LEVEL=cfr_slice THREADS=$(THREADS) gds
	$(MAKE) --no-print-directory LEVEL=cfr_slice THREADS=$(THREADS) ABSTRACT_SOURCE=8_final abstract
	$(MAKE) --no-print-directory LEVEL=cfr_top THREADS=$(THREADS) gds

# Collect, check and list the views
# HANDOFF_NO_BUILD=1 collects what the two build folders hold without asking make for the stages,
# for a build whose stage inputs have changed since it ran.
handoff: $(if $(HANDOFF_NO_BUILD),,levels)
	bash scripts/handoff.sh $(HANDOFF_DIR) $(HANDOFF_SLICE) $(HANDOFF_TOP)
