# ============================================================================
# post_global_place.tcl: spares, scan chains, checks, placed timing
# ============================================================================
# Spare flops are created first, so that they are stitched like any flop
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/check_constraints.tcl

set report_stage 3_3_place_gp
source $::env(FLOW_SCRIPTS)/report_timing.tcl
