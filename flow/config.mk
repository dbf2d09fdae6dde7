# ============================================================================
# config.mk: ORFS settings for ptw_top on ASAP7
# ============================================================================
PROJECT_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR            := $(PROJECT_DIR)/flow
export FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME      = ptw_top
export PLATFORM         = asap7

# rtl/macro/ holds the SRAM models for simulation only: the macros stay
# black boxes, bound to their LEF and Liberty views.
export RTL_DIR         ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES    = $(sort $(wildcard $(RTL_DIR)/*.sv))

# The flow times shift paths with the functional clocks ('Test pins' in the SDC)
export SDC_FILE         = $(FLOW_DIR)/constraints/ptw_top_func.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)
export SCAN_PATHS_TIMED = 1

# LVT first, so that flops, clock buffers and fill come in LVT. SLVT is
# left out: synthesis alone gave it 29.5% of the cells, over the 28% ceiling.
export ASAP7_USE_VT     = LVT RVT

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# Synthesis maps at SS; placement and repair see SS and FF together
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# The stock adder map (FAx1, HAxp5) and the default ABC pass in synth are
# slow at this period: adders are left to the ABC speed script.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Frozen at RTL freeze from the synthesized netlist (floorplan_area.tcl):
# (6,763.9 um2 of cells + 8,298 scan flops x 0.073 um2 + 170.4 um2 of taps
# + 7,624.3 um2 of macros) / 0.52 = 29,131.6 um2, twice as wide as tall.
# floorplan_area.tcl still prints the outline that the netlist would give.
export CORE_UTIL_TARGET   = 0.52
export CORE_MARGIN_UM     = 1.08
export DIE_AREA           = 0 0 244.620 122.310
export CORE_AREA          = 1.080 1.080 243.540 121.230
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/scripts/pins.tcl

# Flops kept out of the chains: synchronizer first stages
export SCAN_EXCLUDE       = *sync_stage0*

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_PLACE_HALO    = 2.16 2.16
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl

export PDN_TCL            = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/check_grid.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export SCAN_CHAINS           = 8

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Repair after the tree runs in POST_CTS_TCL, once the SDC has been read
# again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# Leaf clusters of at most 16 registers within 20 um; the flow's own
# clustering left leaves up to 50 um across (run 008)
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 20

# Slew and load are repaired with margin, since routed wires came out
# slower than the placement estimate: 19 walker pins reached 0.383 ns at
# SS against the SDC's 0.32 ns (run 008)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

# While over 2,000 endpoints fail setup, repairing each took longer than the
# rest of the flow; the worst fifth are repaired.
export TNS_END_PERCENT        = 20

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------
export OR_SEED              = 7

# Faults that the router has not cleared by then stay (run 007): past
# about 20 iterations each one took over a minute without a change.
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/upper_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
export SKIP_REPORT_METRICS   = 1
