# ============================================================================
# Makefile  Build and run the Murphi models
# ============================================================================

MODEL_BUILD ?= $(abspath ../../build/model)
RUMUR       ?= rumur
CC          ?= cc
CFLAGS      ?= -O2 -mcx16
THREADS     ?= 2
LIMIT       ?= 300

MODELS := sf_messages sf_pipeline

# A drain step that changes nothing is the deadlock check of sf_messages,
# so stuttering detection must stay on.
RUMUR_FLAGS := --threads $(THREADS) --pack-state off \
               --deadlock-detection stuttering --colour off

.PHONY: all clean $(MODELS)

all: $(MODELS)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run fails on a model error, a deadlock, a missing summary or the time limit
$(MODELS): %: $(MODEL_BUILD)/%
	@status=0; \
	timeout $(LIMIT) $< > $(MODEL_BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A 2 'error trace for the error' $(MODEL_BUILD)/$@.log | tail -n 1; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$@.log; then \
	  echo "FAIL $@ (exit $$status, see $(MODEL_BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	echo "PASS $@"

clean:
	rm -rf $(MODEL_BUILD)
