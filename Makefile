# =============================================================================
# Makefile : Nettle-L2 build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := l2_slice nettle_l2

.PHONY: all ci ci-function ci-physical bench mutants mutants-nettle_l2 mutants-l2_slice early early-l2_slice early-nettle_l2 synth-top-ci model test-model signoff clean

all: bench

# -----------------------------------------------------------------------------
# Function: lock, design rules and the testbench on RTL, both levels
# -----------------------------------------------------------------------------
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage --out build/signoff/$$level.bench || exit 1; \
	done

mutants: mutants-nettle_l2 mutants-l2_slice

mutants-nettle_l2:
	$(SIGNOFF) run signoff/nettle_l2.toml -j 6 --only mutants --out build/signoff/nettle_l2.mutants

mutants-l2_slice:
	$(SIGNOFF) run signoff/l2_slice.toml -j 4 --only mutants --out build/signoff/l2_slice.mutants

# -----------------------------------------------------------------------------
# Reference model unit tests
# -----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q model

include model/murphi/model.mk
include flow/flow.mk
include tb/latency.mk
include scripts/checks.mk

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps before routing
# -----------------------------------------------------------------------------
# The top is synthesized with the slice as a black box and no slice views, so
# that CI needs no slice run beyond global placement. Only the netlist is
# made: the synthesis database would need the slice's abstract.
synth-top-ci:
	$(ORFS) NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(CURDIR)/flow/nettle_l2/config.mk \
	    WORK_HOME=$(CURDIR)/build/flow/nettle_l2_ci NETTLE_SLICE_VIEWS=$(CURDIR)/build/flow/nettle_l2_ci/no_views \
	    $(CURDIR)/build/flow/nettle_l2_ci/results/asap7/nettle_l2/base/1_2_yosys.v

early: early-l2_slice early-nettle_l2

early-l2_slice: ci-flow
	$(SIGNOFF) run signoff/l2_slice.toml --early $(SLICE_RESULTS)/3_9_ci_legal.def --out build/signoff/l2_slice.early

early-nettle_l2: synth-top-ci
	$(SIGNOFF) run signoff/nettle_l2.toml --early build/flow/nettle_l2_ci/results/asap7/nettle_l2/base/1_2_yosys.v \
	    --out build/signoff/nettle_l2.early

# -----------------------------------------------------------------------------
# Continuous integration: function and the physical checks side by side
# -----------------------------------------------------------------------------
ci-function: test-model bench mutants

ci-physical: early check-floorplan-bad

# The closing count: model tests, two benches with coverage, two mutant checks,
# the slice flow, two early runs and the floorplan check's bad input. make stops
# at the first failure, so the line is printed only when all of them passed.
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-physical
	@echo "ci: 9 passed, 0 failed"

# -----------------------------------------------------------------------------
# Sign-off: both levels to GDS, the sign-off command and the own checks
# -----------------------------------------------------------------------------
# The slice is hardened and its views written first, since the top is built
# and judged on them. The top's own views follow its GDS. Every step runs even after a failure, and the target
# fails if any did.
signoff:
	$(MAKE) abstract-slice
	$(MAKE) abstract-top
	@status=0; \
	$(SIGNOFF) run signoff/l2_slice.toml -j $(FLOW_CORES_BIG) || status=1; \
	$(SIGNOFF) run signoff/nettle_l2.toml -j $(FLOW_CORES_BIG) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-bad latency latency-bad || status=1; \
	exit $$status

clean:
	rm -rf build/*
