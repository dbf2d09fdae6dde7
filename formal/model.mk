# ============================================================================
# model.mk: Murphi models of the parking buffer
# ============================================================================

MODEL_DIR     ?= build/formal
MODEL_THREADS ?= 4
MODELS        := ptw_messages ptw_pipeline
MODEL_RUNS    := $(addprefix model-,$(MODELS))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(addprefix $(MODEL_DIR)/,$(MODELS)): $(MODEL_DIR)/%: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A verifier exits non-zero on a failed invariant, assertion, cover or
# liveness property, and the tail of its log then holds the trace.
$(MODEL_RUNS): model-%: $(MODEL_DIR)/%
	$< >$(MODEL_DIR)/$*.log 2>&1 || { tail -n 80 $(MODEL_DIR)/$*.log; false; }
	grep -h 'cover\|No error\|rules fired in' $(MODEL_DIR)/$*.log
