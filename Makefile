# ============================================================================
# Makefile: build, check and sign off the ptw_top block
# ============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG     := signoff/ptw_top.toml
JOBS       ?= 8

.PHONY: all ci bench function xcheck own-checks-fail signoff clean

all: place

# ----------------------------------------------------------------------------
# Checks that run on every landing
# ----------------------------------------------------------------------------
ci: function xcheck own-checks-fail place early floorplan-check vt-share scan-shift

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# Four-state reset simulation (Icarus)
xcheck:
	checks/reset_xcheck.sh

# Each own check must fail on its bad input in tests/cases
own-checks-fail: own-checks-bad
	! checks/reset_xcheck.sh tests/cases/xcheck_unreset_top.sv > /dev/null 2>&1
	! python3 checks/floorplan_check.py --def tests/cases/floorplan_check/pin_wrong_side.def \
	    --settings flow/config.mk > /dev/null 2>&1

# ----------------------------------------------------------------------------
# Full sign-off of the routed block
# ----------------------------------------------------------------------------
signoff: final
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include checks/checks.mk
include formal/model.mk
