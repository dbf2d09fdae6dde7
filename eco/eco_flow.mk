# ============================================================================
# eco_flow.mk: synthesis and layout of the parity ECO
# ============================================================================
ECO_START      ?= $(FINAL_ODB)
ECO_START_SDC  ?= $(basename $(ECO_START)).sdc
ECO_START_SPEF ?= $(basename $(ECO_START)).spef
ECO_RTL        ?= $(ECO_WORK)/rtl
ECO_SYNTH_WORK ?= $(ECO_WORK)/synth
ECO_FLOW_WORK  ?= $(ECO_WORK)/flow
ECO_PICTURES   ?= $(ECO_WORK)/pictures
ECO_CORES      ?= 8
# The two steps that route in detail run one at a time under the route
# lock, so they take more threads, as the frozen flow's routing does
# (FLOW_ROUTE_CORES in flow/flow.mk)
ECO_ROUTE_CORES ?= $(FLOW_ROUTE_CORES)
ECO_ROUTE_LOCK ?= $(FLOW_ROUTE_LOCK)

ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/ptw_top/base
ECO_RESULTS       := $(ECO_FLOW_WORK)/results/asap7/ptw_top/base
ECO_LOGS          := $(ECO_FLOW_WORK)/logs/asap7/ptw_top/base
ECO_REPORTS       := $(ECO_FLOW_WORK)/reports/asap7/ptw_top/base
ECO_FINAL         := $(addprefix $(ECO_FLOW_WORK)/6_final.,odb gds spef sdc v)

# The frozen flow's settings, with the ECO's own work folders
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           NUM_CORES=$(ECO_CORES) \
           DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Run time and peak memory of a step, in LOGS/STEP.time
eco_time = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' -o $(ECO_LOGS)/$(1).time

# One OpenROAD session on a script of eco/flow, logged by ORFS: script,
# label, database and extraction. The paths reach the scripts under names
# that no make variable has, since a sub-make would pass on a relative
# path given on the command line.
eco_session = env ECO_DB=$(3) ECO_SPEF=$(4) ECO_LABEL=$(2) ECO_SDC=$(abspath $(ECO_START_SDC)) \
                  ECO_NETLIST_DB=$(abspath $(ECO_SYNTH_RESULTS))/1_synth.odb \
              $(call eco_time,$(1)$(if $(2),_$(2))) $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_FLOW_WORK)) \
                  run RUN_SCRIPT=$(CURDIR)/eco/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)$(if $(2),_$(2))

# ----------------------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------------------
# As in the frozen flow (flow/flow.mk), a step runs again when the content
# of its scripts and sources changes, not their dates: each digest file is
# rewritten only when the digest differs, so a checkout that rewrites the
# same files redoes no step.
ECO_STAMPS := $(ECO_FLOW_WORK)/stamps

define eco_digest
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(sort $(filter-out flow-always,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of ECO step $(notdir $(basename $@)) changed"; fi
endef

ECO_MARGIN_TCL := eco/flow/eco_margin.tcl flow/scripts/route_repair.tcl flow/scripts/route_repair_extract.tcl

$(ECO_STAMPS)/synth.sha256: eco/rtl.patch $(FLOW_RTL) $(FLOW_SETTINGS) flow-always
	$(eco_digest)
$(ECO_STAMPS)/timing.sha256: eco/flow/eco_timing.tcl flow-always
	$(eco_digest)
$(ECO_STAMPS)/edit.sha256: eco/flow/eco_edit.tcl flow/scripts/scan_rules.tcl flow-always
	$(eco_digest)
$(ECO_STAMPS)/route.sha256: eco/flow/eco_route.tcl flow-always
	$(eco_digest)
$(ECO_STAMPS)/names.sha256: eco/flow/eco_names.tcl flow-always
	$(eco_digest)
$(ECO_STAMPS)/margin.sha256: $(ECO_MARGIN_TCL) flow-always
	$(eco_digest)
$(ECO_STAMPS)/fill.sha256: eco/flow/eco_fill.tcl eco/flow/eco_names.tcl flow-always
	$(eco_digest)
$(ECO_STAMPS)/budgets.sha256: eco/flow/eco_budgets.tcl flow-always
	$(eco_digest)

.PHONY: eco-synth eco-flow eco-picture eco-margin-picture eco-guard-fail eco-fill-guard-fail eco-margin-guard-fail

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
eco-synth: $(ECO_FLOW_WORK)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_synth.odb: $(ECO_STAMPS)/synth.sha256
	$(MAKE) --no-print-directory eco-sources
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) RTL_DIR=$(abspath $(ECO_RTL)) clean_synth
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) RTL_DIR=$(abspath $(ECO_RTL)) synth

$(ECO_FLOW_WORK)/1_2_yosys.v: $(ECO_SYNTH_RESULTS)/1_synth.odb
	mkdir -p $(ECO_FLOW_WORK)
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Layout on the frozen routed database
# ----------------------------------------------------------------------------
eco-flow: $(ECO_FINAL) $(ECO_FLOW_WORK)/1_2_yosys.v $(ECO_REPORTS)/eco_timing_budgets.rpt eco-picture

# Timing of the frozen database
$(ECO_REPORTS)/eco_timing_start.rpt: $(ECO_START) $(ECO_STAMPS)/timing.sha256
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call eco_session,eco_timing,start,$(abspath $(ECO_START)),$(abspath $(ECO_START_SPEF)))

# Splice, place, repair and global route
$(ECO_RESULTS)/5_1_eco.odb: $(ECO_START) $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO_STAMPS)/edit.sha256 \
                            $(ECO_REPORTS)/eco_timing_start.rpt
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(call eco_session,eco_edit,edit,$(abspath $(ECO_START)),$(abspath $(ECO_START_SPEF)))

# Detailed route of the nets without wires, on the full database. An
# attempt that stops with DRT-1231 leaves the pins in eco_route_pins.txt,
# and the next one routes their nets afresh. Only one detailed route runs
# on the machine at a time.
$(ECO_RESULTS)/5_2_eco.odb $(ECO_RESULTS)/5_2_margin.odb: private ECO_CORES = $(ECO_ROUTE_CORES)
$(ECO_RESULTS)/5_2_eco.odb: $(ECO_RESULTS)/5_1_eco.odb $(ECO_STAMPS)/route.sha256
	rm -f $(ECO_REPORTS)/eco_route.rpt
	: > $(ECO_RESULTS)/eco_route_pins.txt
	for attempt in 1 2 3; do \
	  before=$$(wc -l < $(ECO_RESULTS)/eco_route_pins.txt); \
	  if flock $(ECO_ROUTE_LOCK) $(call eco_session,eco_route,$$attempt); then break; fi; \
	  after=$$(wc -l < $(ECO_RESULTS)/eco_route_pins.txt); \
	  if [ $$attempt -eq 3 ] || [ $$after -le $$before ]; then exit 1; fi; \
	done

# Flat names for the new units' cells and nets, ahead of any extraction
$(ECO_RESULTS)/5_2_eco_named.odb: $(ECO_RESULTS)/5_2_eco.odb $(ECO_STAMPS)/names.sha256
	ECO_NAMES_IN=$(abspath $<) ECO_NAMES_OUT=$(abspath $@) $(call eco_session,eco_names,route,,)

# Margin round on the extracted wires: setup by threshold flavour, hold
# by delay buffers, a detailed route of the touched nets (through the
# frozen round's flow/scripts/route_repair.tcl), then the fill cells back
# under their own names and flat names for the new cells
$(ECO_RESULTS)/5_2_margin.odb: $(ECO_RESULTS)/5_2_eco_named.odb $(ECO_STAMPS)/margin.sha256
	rm -f $(ECO_REPORTS)/eco_margin.rpt $(ECO_RESULTS)/5_2_margin_locked.txt
	flock $(ECO_ROUTE_LOCK) $(call eco_session,eco_margin,,$(abspath $<),)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_2_margin.odb $(ECO_RESULTS)/5_2_eco_named.odb $(ECO_STAMPS)/fill.sha256
	ECO_FILL_MODE=dump ECO_FILL_LIST=$(abspath $(ECO_RESULTS))/eco_margin_cells.txt \
	  $(call eco_session,eco_fill,dump,$(abspath $(ECO_RESULTS))/5_2_eco_named.odb,)
	ECO_FILL_MODE=restore ECO_FILL_LIST=$(abspath $(ECO_RESULTS))/eco_margin_cells.txt \
	  ECO_FILL_LOCKED=$(abspath $(ECO_RESULTS))/5_2_margin_locked.txt \
	  ECO_FILL_OUTPUT=$(abspath $(ECO_RESULTS))/5_2_filled.odb \
	  $(call eco_session,eco_fill,restore,$(abspath $(ECO_RESULTS))/5_2_margin.odb,)
	ECO_NAMES_IN=$(abspath $(ECO_RESULTS))/5_2_filled.odb ECO_NAMES_OUT=$(abspath $@) \
	  $(call eco_session,eco_names,margin,,)
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc

# The flow's own finishing steps: extraction, reports, GDS
$(ECO_FINAL) &: $(ECO_RESULTS)/5_route.odb $(ECO_STAMPS)/timing.sha256
	$(call eco_time,eco_finish) $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_FLOW_WORK)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_time,eco_gds) $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_FLOW_WORK)) do-gds
	$(call eco_session,eco_timing,final,$(abspath $(ECO_RESULTS))/6_final.odb,$(abspath $(ECO_RESULTS))/6_final.spef)
	cp $(addprefix $(ECO_RESULTS)/6_final.,odb gds spef sdc v) $(ECO_FLOW_WORK)/

# Slack with the port budgets of the final database's own clock tree,
# as sign-off counts them
$(ECO_REPORTS)/eco_timing_budgets.rpt: $(ECO_FINAL) $(ECO_STAMPS)/budgets.sha256
	$(call eco_session,eco_budgets,,$(abspath $(ECO_FLOW_WORK))/6_final.odb,$(abspath $(ECO_FLOW_WORK))/6_final.spef)

# ----------------------------------------------------------------------------
# Picture of the ECO region
# ----------------------------------------------------------------------------
eco-picture: $(ECO_FLOW_WORK)/6_final.gds
	mkdir -p $(ECO_PICTURES)
	$(PYTHON_EXE) eco/flow/eco_picture.py $(ECO_FLOW_WORK)/6_final.gds $(ECO_REPORTS)/eco_edit.rpt \
	    $(ECO_REPORTS)/eco_cells.txt $(ECO_PICTURES)/eco_region.png

# The cells of the margin round on the whole die (eco_margin_die.png)
eco-margin-picture: $(ECO_FLOW_WORK)/6_final.gds
	mkdir -p $(ECO_PICTURES)
	ECO_DB=$(abspath $(ECO_FLOW_WORK))/6_final.odb ECO_FILL_LIST=$(abspath $(ECO_RESULTS))/eco_margin_cells.txt \
	  ECO_MARGIN_OUTLINES=$(abspath $(ECO_PICTURES))/eco_margin_cells.txt \
	  openroad -no_init -no_splash -exit eco/flow/eco_margin_cells.tcl
	$(PYTHON_EXE) eco/flow/eco_picture.py $(ECO_FLOW_WORK)/6_final.gds $(ECO_REPORTS)/eco_edit.rpt \
	    $(ECO_PICTURES)/eco_margin_cells.txt $(ECO_PICTURES)/eco_margin.png

# ----------------------------------------------------------------------------
# Scan guard of the splice on a bad start database
# ----------------------------------------------------------------------------
# Chain 0 of the start is cut 40 flops short, more than the 17 new flops
# can make up, so eco_edit.tcl must stop with FLW-0964.
ECO_GUARD := build/eco_guard

eco-guard-fail: $(FINAL_ODB) $(ECO_SYNTH_RESULTS)/1_synth.odb
	rm -rf $(ECO_GUARD)
	mkdir -p $(ECO_GUARD)
	GUARD_START=$(FINAL_ODB) GUARD_OUTPUT=$(abspath $(ECO_GUARD))/start.odb GUARD_DROPPED=40 \
	  openroad -no_init -no_splash -exit tests/cases/eco_scan_guard/chain_short.tcl > $(ECO_GUARD)/chain_short.log 2>&1
	if $(MAKE) --no-print-directory ECO_START=$(ECO_GUARD)/start.odb ECO_START_SDC=$(basename $(FINAL_ODB)).sdc \
	     ECO_START_SPEF=$(FINAL_SPEF) ECO_FLOW_WORK=$(ECO_GUARD)/flow ECO_CORES=4 \
	     $(ECO_GUARD)/flow/results/asap7/ptw_top/base/5_1_eco.odb > $(ECO_GUARD)/eco_edit.log 2>&1; then \
	  echo "eco_edit.tcl passed a start database whose chain 0 is 40 flops short"; exit 1; \
	fi
	grep -H "FLW-0964" $(ECO_GUARD)/flow/logs/asap7/ptw_top/base/eco_edit_edit.log

# ----------------------------------------------------------------------------
# Fill guard of the margin round on a bad input
# ----------------------------------------------------------------------------
# eco_fill.tcl puts fill back only into a database that the margin round
# left without fill; given the routed ECO, which still holds its fill, it
# must stop with FLW-0974.
ECO_FILL_GUARD := build/eco_fill_guard

eco-fill-guard-fail: $(ECO_RESULTS)/5_2_eco_named.odb
	rm -rf $(ECO_FILL_GUARD)
	mkdir -p $(ECO_FILL_GUARD)
	ECO_FILL_MODE=dump ECO_DB=$(abspath $<) ECO_FILL_LIST=$(abspath $(ECO_FILL_GUARD))/cells.txt \
	  openroad -no_init -no_splash -exit eco/flow/eco_fill.tcl > $(ECO_FILL_GUARD)/dump.log 2>&1
	if ECO_FILL_MODE=restore ECO_DB=$(abspath $<) ECO_FILL_LIST=$(abspath $(ECO_FILL_GUARD))/cells.txt \
	     ECO_FILL_LOCKED=$(abspath $(ECO_FILL_GUARD))/locked.txt ECO_FILL_OUTPUT=$(abspath $(ECO_FILL_GUARD))/out.odb \
	     REPORTS_DIR=$(abspath $(ECO_FILL_GUARD)) FILL_CELLS=FILLERxp5_ASAP7_75t_R \
	     openroad -no_init -no_splash -exit eco/flow/eco_fill.tcl > $(ECO_FILL_GUARD)/restore.log 2>&1; then \
	  echo "eco_fill.tcl put fill back into a database that still holds its fill"; exit 1; \
	fi
	grep -H "FLW-0974" $(ECO_FILL_GUARD)/restore.log

# ----------------------------------------------------------------------------
# Footprint guard of the margin round on a bad repair
# ----------------------------------------------------------------------------
# tests/cases/eco_margin_guard/route_repair.tcl stands in for the frozen
# round's script and gives eco_margin.tcl a setup repair that widens the
# frozen buffer u_ingress/place11767 (BUFx6f to BUFx12f): the round must
# stop with FLW-0972.
ECO_MARGIN_GUARD := build/eco_margin_guard

eco-margin-guard-fail: $(ECO_RESULTS)/5_2_eco_named.odb
	rm -rf $(ECO_MARGIN_GUARD)
	mkdir -p $(ECO_MARGIN_GUARD)
	if env ECO_DB=$(abspath $<) GUARD_CELL=u_ingress/place11767 GUARD_MASTER=BUFx12f_ASAP7_75t_R \
	     GUARD_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	     $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_MARGIN_GUARD)) FLOW_SCRIPTS=$(CURDIR)/tests/cases/eco_margin_guard \
	     run RUN_SCRIPT=$(CURDIR)/eco/flow/eco_margin.tcl > $(ECO_MARGIN_GUARD)/margin.log 2>&1; then \
	  echo "eco_margin.tcl went on after a repair changed a frozen cell's footprint"; exit 1; \
	fi
	grep -H "FLW-0972" $(ECO_MARGIN_GUARD)/margin.log
