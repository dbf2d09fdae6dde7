# ============================================================================
# eco_timing.tcl: slack of a routed database from its extraction
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db  $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
set_propagated_clock [all_clocks]

# The one extraction serves both corners, read for each of them. A few
# clock nets whose generated names hold a slash are not found in it
# (STA-1650) and keep a placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set report [open $::env(REPORTS_DIR)/eco_timing_$::env(ECO_LABEL).rpt w]
set slow   [sta::find_scene slow]
set fast   [sta::find_scene fast]

proc slack_line {label setup hold} {
    set line [format "%-40s setup SS %8.1f ps   hold FF %8.1f ps" $label \
                  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    puts $line
    puts $::report $line
}

# ----------------------------------------------------------------------------
# Worst slack by mode
# ----------------------------------------------------------------------------
set test_pins [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_pins
slack_line "$::env(ECO_LABEL), functional" [sta::worst_slack_scene $slow max] [sta::worst_slack_scene $fast min]

# P4: the stage-2 read from the macros into the lookup registers
set s2_macros [get_cells {u_s2_cache/u_*/u_macro}]
set p4_setup  [[lindex [find_timing_paths -from $s2_macros -path_delay max -scenes slow -sort_by_slack] 0] slack]
set p4_hold   [[lindex [find_timing_paths -from $s2_macros -path_delay min -scenes fast -sort_by_slack] 0] slack]
report_checks -path_delay max -scenes slow -from $s2_macros -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/eco_p4_$::env(ECO_LABEL).rpt
slack_line "$::env(ECO_LABEL), P4 from the stage-2 macros" $p4_setup $p4_hold

# The stage-2 hit register, whose input the change moves
set hit_pin   [get_pins {u_s2_cache/hit_touch_q$_SDFF_PN0_/D}]
set hit_setup [[lindex [find_timing_paths -to $hit_pin -path_delay max -scenes slow -sort_by_slack] 0] slack]
set hit_hold  [[lindex [find_timing_paths -to $hit_pin -path_delay min -scenes fast -sort_by_slack] 0] slack]
slack_line "$::env(ECO_LABEL), P4 into the hit register" $hit_setup $hit_hold
report_checks -path_delay max -scenes slow -to $hit_pin -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/eco_p4_$::env(ECO_LABEL).rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(REPORTS_DIR)/eco_p4_$::env(ECO_LABEL).rpt
unset_case_analysis $test_pins

# Scan shift paths are timed with the test pins free
slack_line "$::env(ECO_LABEL), all modes" [sta::worst_slack_scene $slow max] [sta::worst_slack_scene $fast min]
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/eco_p4_$::env(ECO_LABEL).rpt

close $report
