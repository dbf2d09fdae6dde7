# ============================================================================
# flow.mk: implementation targets for ptw_top through ORFS
# ============================================================================
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ptw_top/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/ptw_top/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/ptw_top/base
FLOW_CORES   ?= 8
# Detailed routing and the repair rounds after it run one at a time on the
# machine (see FLOW_ROUTE_LOCK), so they take more threads. Results repeat
# exactly only at the same thread counts.
FLOW_ROUTE_CORES ?= 12

# The platform sets DONT_USE_CELLS with '=', so the full list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

orfs_with = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(1) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS       = $(call orfs_with,$(FLOW_CORES))
ORFS_ROUTE = $(call orfs_with,$(FLOW_ROUTE_CORES))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_RTL       = $(wildcard rtl/*.sv)
FLOW_SETTINGS  = flow/config.mk flow/flow.mk $(wildcard flow/constraints/*.sdc)
FLOORPLAN_TCL  = $(addprefix flow/scripts/,floorplan_area.tcl post_floorplan.tcl scan_swap.tcl pins.tcl find_macro.tcl \
                   macro_place.tcl check_macros.tcl pdn.tcl check_grid.tcl \
                   check_constraints.tcl scan_rules.tcl upper_layer_rc.tcl report_timing.tcl)
PLACE_TCL      = $(addprefix flow/scripts/,post_global_place.tcl spare_cells.tcl spare_mix.tcl scan_stitch.tcl report_timing.tcl)
CTS_TCL        = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl cts_leaves.tcl cts_balance.tcl)
REPAIR_TCL     = $(addprefix flow/scripts/,route_repair.tcl route_repair_extract.tcl)
ROUTE_ECO_TCL  = $(addprefix flow/scripts/,route_eco.tcl route_repair.tcl route_repair_extract.tcl)
MARGIN_TCL     = $(addprefix flow/scripts/,route_margin.tcl route_repair.tcl route_repair_extract.tcl)
FINAL_TCL      = $(addprefix flow/scripts/,upper_layer_rc.tcl final_timing.tcl report_timing.tcl)

SYNTH_ODB      = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB  = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB     = $(FLOW_RESULTS)/3_3_place_gp.odb
CTS_ODB        = $(FLOW_RESULTS)/4_cts.odb
DETAILED_ODB   = $(FLOW_RESULTS)/5_2_detailed.odb
REPAIRED_ODB   = $(FLOW_RESULTS)/5_2_repaired.odb
ECO_ROUND_ODB  = $(FLOW_RESULTS)/5_2_eco.odb
MARGIN_ODB     = $(FLOW_RESULTS)/5_2_margin.odb
ROUTED_ODB     = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB      = $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their
# dates: each digest file is rewritten only when the digest differs, so a
# fresh checkout with the same files does not redo a stage.
FLOW_STAMPS := $(FLOW_WORK)/stamps

define flow_digest
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(sort $(filter-out flow-always,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-always
$(FLOW_STAMPS)/synth.sha256: $(FLOW_RTL) $(FLOW_SETTINGS) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/floorplan.sha256: $(FLOORPLAN_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/place.sha256: $(PLACE_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/cts.sha256: $(CTS_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/repair.sha256: $(REPAIR_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/route_eco.sha256: $(ROUTE_ECO_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/margin.sha256: $(MARGIN_TCL) flow-always
	$(flow_digest)
$(FLOW_STAMPS)/final.sha256: $(FINAL_TCL) flow-always
	$(flow_digest)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage is cleaned and run again when its inputs change, since ORFS
# itself does not track the hook scripts.
.PHONY: synth floorplan place cts detailed repaired margin route final early floorplan-check

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
detailed: $(DETAILED_ODB)
repaired: $(REPAIRED_ODB)
margin: $(MARGIN_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB)

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_STAMPS)/floorplan.sha256
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) $(FLOW_STAMPS)/place.sha256
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(CTS_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha256
	$(ORFS) clean_cts
	$(ORFS) cts

# A detailed route of this block takes 22 to 24 GB, so only one runs on
# the machine at a time, under this lock.
FLOW_ROUTE_LOCK ?= $(FLOW_WORK)/detailed_route.lock

$(DETAILED_ODB): $(CTS_ODB)
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	flock $(FLOW_ROUTE_LOCK) $(ORFS_ROUTE) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# Repair after detailed routing on the global router's estimates of the
# changed nets, then an ECO round on the extracted wires of the repaired
# database for what that repair left, then a margin round on the ECO
# round's extracted wires, then fill. The margin round's database takes
# the place of 5_2_route.odb, which the fill step reads.
$(REPAIRED_ODB): $(DETAILED_ODB) $(FLOW_STAMPS)/repair.sha256
	flock $(FLOW_ROUTE_LOCK) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair \
	    ROUTE_REPAIR_INPUT=$(DETAILED_ODB) ROUTE_REPAIR_OUTPUT=$@

$(ECO_ROUND_ODB): $(REPAIRED_ODB) $(FLOW_STAMPS)/route_eco.sha256
	flock $(FLOW_ROUTE_LOCK) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    ROUTE_ECO_INPUT=$(REPAIRED_ODB) ROUTE_ECO_OUTPUT=$@

$(MARGIN_ODB): $(ECO_ROUND_ODB) $(FLOW_STAMPS)/margin.sha256
	rm -f $(FLOW_REPORTS)/route_margin.rpt
	flock $(FLOW_ROUTE_LOCK) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_margin.tcl RUN_LOG_NAME_STEM=5_2_margin \
	    ROUTE_MARGIN_INPUT=$(ECO_ROUND_ODB) ROUTE_MARGIN_OUTPUT=$@

$(ROUTED_ODB): $(MARGIN_ODB)
	cp $(MARGIN_ODB) $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_ODB): $(ROUTED_ODB) $(FLOW_STAMPS)/final.sha256
	$(ORFS) clean_finish
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
early: $(PLACED_ODB)
	signoff run signoff/ptw_top.toml --early $(PLACED_ODB)

floorplan-check: $(PLACED_ODB)
	python3 checks/floorplan_check.py --db $(PLACED_ODB) --settings flow/config.mk --chains 8
