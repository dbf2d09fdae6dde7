# ============================================================================
# checks.mk: scan shift, threshold share, clock and spare checks
# ============================================================================
OWN_CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/ptw_top/base
OWN_CHECKS_OUT     ?= build/own_checks

SCAN_SHIFT_INPUT   ?= $(OWN_CHECKS_RESULTS)/3_3_place_gp.odb
VT_SHARE_INPUT     ?= $(OWN_CHECKS_RESULTS)/3_3_place_gp.odb
CLOCK_SKEW_INPUT   ?= $(OWN_CHECKS_RESULTS)/4_cts.odb
CLOCK_SKEW_SPEF    ?=
SPARE_CHECK_INPUT  ?= $(OWN_CHECKS_RESULTS)/3_3_place_gp.odb

CLOCK_INSERTION_FROZEN      ?= $(OWN_CHECKS_RESULTS)/6_final.odb
CLOCK_INSERTION_FROZEN_SPEF ?= $(OWN_CHECKS_RESULTS)/6_final.spef
CLOCK_INSERTION_INPUT       ?= build/eco/flow/6_final.odb
CLOCK_INSERTION_SPEF        ?= build/eco/flow/6_final.spef
CLOCK_INSERTION_OUT         ?= $(OWN_CHECKS_OUT)/clock_insertion

.PHONY: scan-shift vt-share clock-skew clock-insertion spare-check own-checks-bad

# ----------------------------------------------------------------------------
# Checks on the built design
# ----------------------------------------------------------------------------
# Shift through all 8 chains of the stitched netlist (Icarus, about 3 min)
scan-shift: $(SCAN_SHIFT_INPUT)
	checks/scan_shift.sh $(SCAN_SHIFT_INPUT) $(OWN_CHECKS_OUT)/scan_shift/design

# SLVT share of the standard cells, at most 28%
vt-share: $(VT_SHARE_INPUT)
	checks/vt_share.tcl $(VT_SHARE_INPUT)

# Insertion delay and port register skew after the tree, slow and fast
clock-skew: $(CLOCK_SKEW_INPUT)
	checks/clock_skew.tcl $(CLOCK_SKEW_INPUT) $(CLOCK_SKEW_SPEF)

# clk_core insertion of the ECO over the frozen block's own register clock
# pins, within 3 ps of the frozen block's at SS and FF, with the ECO's new
# sinks reported apart
clock-insertion: $(CLOCK_INSERTION_FROZEN) $(CLOCK_INSERTION_INPUT)
	mkdir -p $(CLOCK_INSERTION_OUT)
	CLOCK_SKEW_WRITE_PINS=$(CLOCK_INSERTION_OUT)/frozen_pins.txt CLOCK_SKEW_PINS=$(CLOCK_INSERTION_OUT)/frozen_pins.txt \
	  CLOCK_SKEW_FIGURES=$(CLOCK_INSERTION_OUT)/frozen_figures.txt \
	  checks/clock_skew.tcl $(CLOCK_INSERTION_FROZEN) $(CLOCK_INSERTION_FROZEN_SPEF) > $(CLOCK_INSERTION_OUT)/frozen.log 2>&1
	status=0; \
	CLOCK_SKEW_PINS=$(CLOCK_INSERTION_OUT)/frozen_pins.txt CLOCK_SKEW_FIGURES=$(CLOCK_INSERTION_OUT)/eco_figures.txt \
	  CLOCK_SKEW_REFERENCE=$(CLOCK_INSERTION_OUT)/frozen_figures.txt \
	  checks/clock_skew.tcl $(CLOCK_INSERTION_INPUT) $(CLOCK_INSERTION_SPEF) > $(CLOCK_INSERTION_OUT)/eco.log 2>&1 || status=1; \
	grep -h -A 6 "^clk_core insertion" $(CLOCK_INSERTION_OUT)/eco.log || status=1; \
	grep -h "^CLOCK INSERTION\|^CLOCK SKEW" $(CLOCK_INSERTION_OUT)/eco.log || status=1; \
	exit $$status

# Spare islands: complete, tied, open and held, flops on the chains, and
# an island within 30 um of every placed cell
spare-check: $(SPARE_CHECK_INPUT)
	checks/spare_check.tcl $(SPARE_CHECK_INPUT)

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------
# A bad input counts only when its check exits non-zero and prints its own
# failure line. The intact scan stand-in must pass, so that the faults and
# not the stand-in are what the chain check rejects. The balanced tree of
# the insertion case must pass too, since it gives the late tree its pin
# list and reference.
OWN_CHECKS_BAD := $(OWN_CHECKS_OUT)/bad

own-checks-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	checks/scan_shift.sh tests/cases/scan_shift/intact.v $(OWN_CHECKS_BAD)/intact > $(OWN_CHECKS_BAD)/intact.log 2>&1
	@for case in chain_cut flops_swapped scan_enable_tied; do \
	  if checks/scan_shift.sh tests/cases/scan_shift/$$case.v $(OWN_CHECKS_BAD)/$$case > $(OWN_CHECKS_BAD)/$$case.log 2>&1; then \
	    echo "scan_shift.sh passed $$case"; exit 1; \
	  fi; \
	  grep -H "^SCAN FAIL" $(OWN_CHECKS_BAD)/$$case.log; \
	done
	@if checks/vt_share.tcl tests/cases/vt_share/slvt_30pct.def > $(OWN_CHECKS_BAD)/slvt_30pct.log 2>&1; then \
	  echo "vt_share.tcl passed slvt_30pct"; exit 1; \
	fi; \
	grep -H "^VT FAIL" $(OWN_CHECKS_BAD)/slvt_30pct.log
	@if CLOCK_SKEW_SDC=tests/cases/clock_skew/late_port_register.sdc \
	    checks/clock_skew.tcl tests/cases/clock_skew/late_port_register.v > $(OWN_CHECKS_BAD)/late_port_register.log 2>&1; then \
	  echo "clock_skew.tcl passed late_port_register"; exit 1; \
	fi; \
	grep -H "^CLOCK SKEW FAIL (" $(OWN_CHECKS_BAD)/late_port_register.log
	@CLOCK_SKEW_SDC=tests/cases/clock_skew/late_port_register.sdc \
	  CLOCK_SKEW_WRITE_PINS=$(OWN_CHECKS_BAD)/insertion_pins.txt CLOCK_SKEW_PINS=$(OWN_CHECKS_BAD)/insertion_pins.txt \
	  CLOCK_SKEW_FIGURES=$(OWN_CHECKS_BAD)/insertion_frozen.txt \
	  checks/clock_skew.tcl tests/cases/clock_skew/insertion_frozen.v > $(OWN_CHECKS_BAD)/insertion_frozen.log 2>&1
	@if CLOCK_SKEW_SDC=tests/cases/clock_skew/late_port_register.sdc \
	    CLOCK_SKEW_PINS=$(OWN_CHECKS_BAD)/insertion_pins.txt CLOCK_SKEW_REFERENCE=$(OWN_CHECKS_BAD)/insertion_frozen.txt \
	    checks/clock_skew.tcl tests/cases/clock_skew/insertion_late.v > $(OWN_CHECKS_BAD)/insertion_late.log 2>&1; then \
	  echo "clock_skew.tcl passed insertion_late"; exit 1; \
	fi; \
	grep -H "^CLOCK INSERTION FAIL (" $(OWN_CHECKS_BAD)/insertion_late.log
