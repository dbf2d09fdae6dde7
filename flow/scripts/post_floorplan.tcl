# ============================================================================
# post_floorplan.tcl: scan flops, tie cells and the floorplan's timing
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# The tie cells were put beside their loads before anything was placed,
# and lie in a heap off the rows. They are left for global placement.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

set report_stage 2_1_floorplan
source $::env(FLOW_SCRIPTS)/report_timing.tcl
