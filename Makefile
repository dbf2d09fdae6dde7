# ============================================================================
# Makefile: build, check and sign off the ptw_top block
# ============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG     := signoff/ptw_top.toml
JOBS       ?= 8

.PHONY: all ci bench function early floorplan-check signoff clean

all: place

# ----------------------------------------------------------------------------
# Checks that run on every landing
# ----------------------------------------------------------------------------
ci: function place early floorplan-check

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Full sign-off of the routed block
# ----------------------------------------------------------------------------
signoff: final
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include formal/model.mk
