# ============================================================================
# flow.mk: implementation targets for ptw_top through ORFS
# ============================================================================
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ptw_top/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/ptw_top/base
FLOW_CORES   ?= 8

# The platform sets DONT_USE_CELLS with '=', so the full list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_RTL       = $(wildcard rtl/*.sv)
FLOW_SETTINGS  = flow/config.mk flow/flow.mk $(wildcard flow/constraints/*.sdc)
FLOORPLAN_TCL  = $(addprefix flow/scripts/,floorplan_area.tcl post_floorplan.tcl scan_swap.tcl pins.tcl find_macro.tcl \
                   macro_place.tcl check_macros.tcl pdn.tcl check_grid.tcl \
                   check_constraints.tcl scan_rules.tcl upper_layer_rc.tcl report_timing.tcl)
PLACE_TCL      = $(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl report_timing.tcl)
CTS_TCL        = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl)

SYNTH_ODB      = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB  = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB     = $(FLOW_RESULTS)/3_3_place_gp.odb
CTS_ODB        = $(FLOW_RESULTS)/4_cts.odb
ROUTED_ODB     = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB      = $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage is cleaned and run again when its inputs change, since ORFS
# itself does not track the hook scripts.
.PHONY: synth floorplan place cts route final early floorplan-check

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB)

$(SYNTH_ODB): $(FLOW_RTL) $(FLOW_SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOORPLAN_TCL)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) $(PLACE_TCL)
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(CTS_ODB): $(PLACED_ODB) $(CTS_TCL)
	$(ORFS) clean_cts
	$(ORFS) cts

$(ROUTED_ODB): $(CTS_ODB)
	$(ORFS) clean_route
	$(ORFS) route

$(FINAL_ODB): $(ROUTED_ODB) flow/scripts/upper_layer_rc.tcl
	$(ORFS) clean_finish
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
early: $(PLACED_ODB)
	signoff run signoff/ptw_top.toml --early $(PLACED_ODB)

floorplan-check: $(PLACED_ODB)
	python3 checks/floorplan_check.py --db $(PLACED_ODB) --settings flow/config.mk --chains 8
