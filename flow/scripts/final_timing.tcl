# ============================================================================
# final_timing.tcl: final timing with the extracted parasitics per corner
# ============================================================================
# The finishing step reads its SPEF once for all corners, which left hold
# at FF 6 ps away from the sign-off's. Each corner reads it on its own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report_stage 6_final
source $::env(FLOW_SCRIPTS)/report_timing.tcl
