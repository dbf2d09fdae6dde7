# ============================================================================
# post_global_place.tcl: scan chains, constraint checks, placed timing
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/check_constraints.tcl

set report_stage 3_3_place_gp
source $::env(FLOW_SCRIPTS)/report_timing.tcl
