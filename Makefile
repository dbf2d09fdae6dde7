# ============================================================================
# Makefile: build, check and sign off the ptw_top block
# ============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG     := signoff/ptw_top.toml
JOBS       ?= 8

.PHONY: all ci bench function xcheck own-checks-fail spare-check-fail signoff final-checks eco-checks handoff pictures clean

all: place

# ----------------------------------------------------------------------------
# Checks that run on every landing
# ----------------------------------------------------------------------------
ci: function eco-bench xcheck own-checks-fail place early floorplan-check vt-share scan-shift spare-check-fail

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# Four-state reset simulation (Icarus)
xcheck:
	checks/reset_xcheck.sh

# Each own check must fail on its bad input in tests/cases, with the
# failure line of the target that the input breaks
FLOORPLAN_CASES := tests/cases/floorplan_check

own-checks-fail: own-checks-bad
	! checks/reset_xcheck.sh tests/cases/xcheck_unreset_top.sv > /dev/null 2>&1
	@for case in "pin_wrong_side.def flow/config.mk pin sides" \
	             "pin_wrong_side.def flow/config.mk utilization" \
	             "outline_square.def flow/config.mk outline" \
	             "pin_wrong_side.def $(FLOORPLAN_CASES)/wrong_layers.mk routing layers"; do \
	  set -- $$case; def=$$1; settings=$$2; shift 2; \
	  if python3 checks/floorplan_check.py --def $(FLOORPLAN_CASES)/$$def --settings $$settings > build/floorplan_case.log 2>&1; then \
	    echo "floorplan_check.py passed $$def"; exit 1; \
	  fi; \
	  grep -H "^FAIL  $$*:" build/floorplan_case.log || { echo "no '$$*' failure on $$def"; exit 1; }; \
	done

# The spare check passes on the placed database and fails on a copy of it
# with one spare fault of each kind (tests/cases/spare_check)
SPARE_CASE := build/spare_case

spare-check-fail: $(PLACED_ODB)
	rm -rf $(SPARE_CASE)
	mkdir -p $(SPARE_CASE)
	checks/spare_check.tcl $(PLACED_ODB) > $(SPARE_CASE)/intact.log 2>&1
	SPARE_CASE_INPUT=$(PLACED_ODB) SPARE_CASE_OUTPUT=$(SPARE_CASE)/broken.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_check/spares_broken.tcl > $(SPARE_CASE)/broken.log 2>&1
	if checks/spare_check.tcl $(SPARE_CASE)/broken.odb > $(SPARE_CASE)/check.log 2>&1; then \
	  echo "spare_check.tcl passed a database with broken spares"; exit 1; \
	fi
	@for category in contents "gate inputs" "gate outputs" dont_touch "register D" "register output" "island distance"; do \
	  grep -H -m 1 "^SPARE FAIL ($$category)" $(SPARE_CASE)/check.log || { echo "no '$$category' failure"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Full sign-off of the routed block
# ----------------------------------------------------------------------------
# The own checks of scan, threshold share, clock and spares run on the final
# database as well, with the flow's extracted parasitics for the clock.
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

# The hand-off views go first, since the sign-off compares the committed
# ones with them. A failing step does not stop the others; any failure
# fails the target. SIGNOFF_FLAGS=--record writes the figures of the full
# runs to runs/signoff.csv. Both databases are signed off: the frozen
# block and the late change's ECO on it (eco/eco_flow.mk).
SIGNOFF_FLAGS ?=

signoff: final eco-flow
	status=0; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

final-checks: final
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift vt-share clock-skew spare-check OWN_CHECKS_OUT=build/own_checks/final \
	    SCAN_SHIFT_INPUT=$(FINAL_ODB) VT_SHARE_INPUT=$(FINAL_ODB) SPARE_CHECK_INPUT=$(FINAL_ODB) \
	    CLOCK_SKEW_INPUT=$(FINAL_ODB) CLOCK_SKEW_SPEF=$(FINAL_SPEF) || status=1; \
	python3 checks/floorplan_check.py --db $(FINAL_ODB) --settings flow/config.mk --chains 8 --final || status=1; \
	exit $$status

# The same checks on the ECO's database
eco-checks: eco-flow
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift vt-share clock-skew spare-check OWN_CHECKS_OUT=build/own_checks/eco \
	    SCAN_SHIFT_INPUT=$(ECO_FLOW_WORK)/6_final.odb VT_SHARE_INPUT=$(ECO_FLOW_WORK)/6_final.odb \
	    SPARE_CHECK_INPUT=$(ECO_FLOW_WORK)/6_final.odb \
	    CLOCK_SKEW_INPUT=$(ECO_FLOW_WORK)/6_final.odb CLOCK_SKEW_SPEF=$(ECO_FLOW_WORK)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory clock-insertion CLOCK_INSERTION_FROZEN=$(FINAL_ODB) CLOCK_INSERTION_FROZEN_SPEF=$(FINAL_SPEF) \
	    CLOCK_INSERTION_INPUT=$(ECO_FLOW_WORK)/6_final.odb CLOCK_INSERTION_SPEF=$(ECO_FLOW_WORK)/6_final.spef || status=1; \
	python3 checks/floorplan_check.py --db $(ECO_FLOW_WORK)/6_final.odb --settings flow/config.mk --chains 8 --final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------
# The finishing stage draws the routing and the congestion; the unit
# picture colours each cell by its first-level instance.
PICTURES := build/pictures

pictures: final
	mkdir -p $(PICTURES)
	for view in routing congestion; do \
	  convert $(FLOW_REPORTS)/final_$$view.webp.png -resize 900x -colors 128 $(PICTURES)/$$view.png; \
	done
	DB=$(FINAL_ODB) BOXES=$(PICTURES)/units.boxes openroad -no_init -no_splash -exit flow/picture/dump_boxes.tcl
	$(PYTHON_EXE) flow/picture/picture.py $(PICTURES)/units.boxes $(PICTURES)/units.png 1000

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include checks/checks.mk
include formal/model.mk
include flow/handoff.mk
include eco/eco.mk
