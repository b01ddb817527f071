# =============================================================================
# model.mk : Murphi protocol models, run by make model
# =============================================================================

MURPHI_DIR     := model/murphi
MURPHI_BUILD   ?= build/murphi
MURPHI_MODELS  := link_messages slice_pipeline
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= gcc
MURPHI_CFLAGS  := -O2 -mcx16

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------
$(MURPHI_BUILD):
	mkdir -p $@

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m | $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.verifier

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A run passes only when the verifier exits with 0 and reports no error. A
# time-out, a crash or a missing tool fails the target.
.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%.verifier
	@echo "model $*: checking with $(MURPHI_THREADS) threads, limit $(MURPHI_TIMEOUT) s"
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  tail -n 60 $(MURPHI_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, log $(MURPHI_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $*: PASS"

# -----------------------------------------------------------------------------
# Counterexample of one fix switched off
# -----------------------------------------------------------------------------
# make model-unfixed MODEL=link_messages FIX=FIX_COPY_BIT
# Passes when the verifier finds the counterexample, and prints its trace.
.PHONY: model-unfixed

model-unfixed: | $(MURPHI_BUILD)
	@test -n "$(MODEL)" -a -n "$(FIX)" || { echo "set MODEL and FIX"; exit 1; }
	sed 's/^\(  $(FIX) *: *\)true;/\1false;/' $(MURPHI_DIR)/$(MODEL).m > $(MURPHI_BUILD)/$(MODEL)_$(FIX).m
	@grep -q '^  $(FIX) *: *false;' $(MURPHI_BUILD)/$(MODEL)_$(FIX).m || { echo "no switch $(FIX) in $(MODEL).m"; exit 1; }
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MURPHI_BUILD)/$(MODEL)_$(FIX).c $(MURPHI_BUILD)/$(MODEL)_$(FIX).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(MODEL)_$(FIX).verifier $(MURPHI_BUILD)/$(MODEL)_$(FIX).c -lpthread
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(MODEL)_$(FIX).verifier > $(MURPHI_BUILD)/$(MODEL)_$(FIX).log 2>&1 || status=$$?; \
	cat $(MURPHI_BUILD)/$(MODEL)_$(FIX).log; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace' $(MURPHI_BUILD)/$(MODEL)_$(FIX).log; then \
	  echo "model-unfixed $(MODEL) $(FIX): no counterexample (exit $$status)"; \
	  exit 1; \
	fi
