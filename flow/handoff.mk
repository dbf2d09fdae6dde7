# ============================================================================
# handoff.mk: hand-off views of the frozen and the ECO database
# ============================================================================
HANDOFF             := build/handoff
HANDOFF_WORK        := $(HANDOFF)/work
HANDOFF_ECO_RESULTS ?= build/eco/flow
HANDOFF_NAMES       := ptw_top ptw_top_eco
HANDOFF_INPUTS      := flow/handoff.mk flow/handoff/extract.tcl flow/handoff/pin_order.tcl flow/handoff/spares.tcl \
                       flow/constraints/ptw_top_func.sdc flow/constraints/ptw_top_shift.sdc

.PHONY: handoff views $(HANDOFF_NAMES:%=handoff-%) $(HANDOFF_NAMES:%=views-%)

handoff: $(HANDOFF_NAMES:%=handoff-%)
views: $(HANDOFF_NAMES:%=views-%)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Both databases hold the cell ptw_top, so the ECO's views replace the
# frozen ones in a top without a change of name.
$(HANDOFF_WORK)/ptw_top.done:     HANDOFF_RESULTS := $(FLOW_RESULTS)
$(HANDOFF_WORK)/ptw_top.done:     $(FINAL_ODB)
$(HANDOFF_WORK)/ptw_top_eco.done: HANDOFF_RESULTS := $(HANDOFF_ECO_RESULTS)
$(HANDOFF_WORK)/ptw_top_eco.done: $(HANDOFF_ECO_RESULTS)/6_final.odb

$(HANDOFF_NAMES:%=handoff-%): handoff-%: $(HANDOFF_WORK)/%.done

# ----------------------------------------------------------------------------
# Views of one database
# ----------------------------------------------------------------------------
# build/handoff/NAME receives NAME.gds, .v, .spef, _func.sdc, _shift.sdc,
# .lef, _slow.lib, _fast.lib, _pins.txt and _spares.txt. The flow's
# abstract step runs in a results folder of its own under
# build/handoff/work.
handoff_out      = $(HANDOFF)/$*
handoff_stage    = $(HANDOFF_WORK)/results/asap7/ptw_top/$*
handoff_logs     = $(HANDOFF_WORK)/logs/asap7/ptw_top/$*
handoff_openroad = openroad -no_init -no_splash -exit

$(HANDOFF_NAMES:%=$(HANDOFF_WORK)/%.done): $(HANDOFF_WORK)/%.done: $(HANDOFF_INPUTS)
	rm -rf $(handoff_out) $(handoff_stage) $(handoff_logs) $@
	mkdir -p $(handoff_out) $(handoff_stage) $(handoff_logs)

# Layout, netlist, parasitics, pin order and spare cells
	cp $(HANDOFF_RESULTS)/6_final.gds $(handoff_out)/$*.gds
	DB=$(HANDOFF_RESULTS)/6_final.odb RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  NETLIST=$(handoff_out)/$*.v SPEF=$(handoff_out)/$*.spef \
	  $(handoff_openroad) flow/handoff/extract.tcl > $(handoff_logs)/extract.log 2>&1
	DB=$(HANDOFF_RESULTS)/6_final.odb PINS=$(handoff_out)/$*_pins.txt \
	  $(handoff_openroad) flow/handoff/pin_order.tcl > $(handoff_logs)/pin_order.log 2>&1
	DB=$(HANDOFF_RESULTS)/6_final.odb SPARES=$(handoff_out)/$*_spares.txt \
	  $(handoff_openroad) flow/handoff/spares.tcl > $(handoff_logs)/spares.log 2>&1

# Constraints by mode
	cp flow/constraints/ptw_top_func.sdc $(handoff_out)/$*_func.sdc
	cp flow/constraints/ptw_top_shift.sdc $(handoff_out)/$*_shift.sdc

# The abstract step reads 6_final.odb, .spef and .sdc from its results
# folder. Its SDC is the functional one without set_driving_cell, since
# the timing model would count the clock driver's delay into every arc.
	ln -s $(abspath $(HANDOFF_RESULTS))/6_final.odb $(handoff_stage)/6_final.odb
	ln -s $(abspath $(handoff_out))/$*.spef $(handoff_stage)/6_final.spef
	grep -v '^ *set_driving_cell' flow/constraints/ptw_top_func.sdc > $(handoff_stage)/6_final.sdc
	! grep -n set_driving_cell $(handoff_stage)/6_final.sdc

# One session a corner, so that neither view takes the other's delays.
# Each library is named after its corner, because a timer that reads
# both warns of a second library of the same name (STA-1140).
	for corner in slow fast; do \
	  $(ORFS) WORK_HOME=$(abspath $(HANDOFF_WORK)) FLOW_VARIANT=$* CORNERS=$$corner do-generate_abstract; \
	  mv $(handoff_logs)/generate_abstract.log $(handoff_logs)/generate_abstract_$$corner.log; \
	  { echo "/* $*_$$corner.lib: $$corner-corner timing view of ptw_top, written by make handoff (ORFS generate_abstract.tcl) */"; \
	    sed "1s/^library (ptw_top) {/library (ptw_top_$$corner) {/" $(handoff_stage)/ptw_top_$$corner.lib; \
	  } > $(handoff_out)/$*_$$corner.lib; \
	  grep -q "^library (ptw_top_$$corner) {" $(handoff_out)/$*_$$corner.lib; \
	done
	{ echo "# $*.lef: abstract of ptw_top, written by make handoff (ORFS generate_abstract.tcl)"; \
	  cat $(handoff_stage)/ptw_top.lef; } > $(handoff_out)/$*.lef

	touch $@
	ls -l $(handoff_out)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# views/NAME holds the abstract, both timing views, the pin order and the
# spare list, which signoff's rebuilt check holds equal to those just
# built. They are copied again from every new final database.
$(HANDOFF_NAMES:%=views-%): views-%: $(HANDOFF_WORK)/%.done
	mkdir -p views/$*
	cp $(addprefix $(handoff_out)/$*,.lef _slow.lib _fast.lib _pins.txt _spares.txt) views/$*/
