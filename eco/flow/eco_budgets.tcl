# ============================================================================
# eco_budgets.tcl: slack of the final ECO database with the port budgets
# that follow its own clock arrival
# ============================================================================
# Inputs: ECO_DB, ECO_SPEF (the final database and its extraction) and
# ORFS's platform and flow settings. eco_timing.tcl reads the SDC written
# with the frozen database, whose input and output delays were counted
# from the frozen clock tree; the flow's SDC, read once the tree is
# built, counts them from the extracted arrival of this database, as the
# sign-off counts its port budgets. The report gives the worst slack in
# the functional mode and the endpoints under the margins of
# doc/integration.rst, section 2.5 (6 ps of hold at FF, 10 ps of setup
# at SS).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_DB)
source $::env(SET_RC_TCL)
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set test_pins [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_pins
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set setup_low [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 10]]
set hold_low  [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 6]]

set report [open $::env(REPORTS_DIR)/eco_timing_budgets.rpt w]
set line [format "final, functional, budgets from the extracted tree: setup SS %.1f ps (%d endpoints under 10 ps), hold FF %.1f ps (%d endpoints under 6 ps)" \
              $setup $setup_low $hold $hold_low]
puts $line
puts $report $line
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/eco_timing_budgets.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/eco_timing_budgets.rpt
