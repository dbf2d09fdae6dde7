# ============================================================================
# route_repair.tcl (test case): a bad repair under eco_margin.tcl
# ============================================================================
# Stands in for flow/scripts/route_repair.tcl when eco_margin.tcl is run
# with FLOW_SCRIPTS set to this folder (make eco-margin-guard-fail). It
# loads the routed ECO database with its extracted parasitics and the
# flow's SDC and starts the incremental global route, as the frozen
# round's script does, puts in place of repair_timing one that widens a
# frozen buffer (GUARD_CELL, to GUARD_MASTER), and calls the round's
# edits, which must stop with FLW-0972 (a frozen cell's footprint
# changed).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_REPAIR_INPUT)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set spef $::env(RESULTS_DIR)/guard.spef
exec env ROUTE_REPAIR_EXTRACT_ODB=$::env(ROUTE_REPAIR_INPUT) ROUTE_REPAIR_EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(GUARD_FLOW_SCRIPTS)/route_repair_extract.tcl >&@ stdout
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
remove_fillers
global_route -start_incremental

proc repair_timing {args} {
    if {[lsearch -exact $args -setup] >= 0} {
        set inst [[ord::get_db_block] findInst $::env(GUARD_CELL)]
        if {$inst eq "NULL"} {
            utl::error FLW 978 "ECO margin guard: no cell $::env(GUARD_CELL)"
        }
        $inst swapMaster [[ord::get_db] findMaster $::env(GUARD_MASTER)]
        puts "ECO margin guard: $::env(GUARD_CELL) given $::env(GUARD_MASTER)"
    }
}

# The shift pass of the frozen round, which the bad repair never reaches
proc repair_shift_hold {hold_margin setup_margin} {
    return 0
}

route_eco_edit [ord::get_db_block] $::env(RESULTS_DIR)/guard $::env(NUM_CORES)
puts "ECO margin guard: the round's edits returned"
