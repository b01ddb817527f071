# =============================================================================
# Makefile : Nettle-L2 build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := l2_slice nettle_l2

.PHONY: all ci bench mutants early model test-model signoff clean

all: bench

# -----------------------------------------------------------------------------
# Function: lock, design rules and the testbench on RTL, both levels
# -----------------------------------------------------------------------------
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	$(SIGNOFF) run signoff/nettle_l2.toml --only mutants --out build/signoff/nettle_l2.mutants

# -----------------------------------------------------------------------------
# Reference model unit tests
# -----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q model

include model/murphi/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
