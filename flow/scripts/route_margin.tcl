# ============================================================================
# route_margin.tcl: margin round on the routed block's extracted wires
# ============================================================================
# Inputs: ROUTE_MARGIN_INPUT (routed .odb of the ECO round), ROUTE_MARGIN_OUTPUT
# (.odb, without fill), ROUTE_MARGIN_THREADS (default NUM_CORES), and
# ORFS's platform and flow settings.
#
# The ECO round (route_eco.tcl) times its new nets on global route
# estimates, and left release 1.1 with 1.3 ps of hold at FF in sign-off,
# with 7 endpoints under 6 ps. A top that times the block flat can read
# hold inside it a few picoseconds worse than the block's own sign-off,
# so this round aims at 6 ps of hold at FF and 10 ps of setup at SS in
# sign-off (doc/integration.rst, section 2.5), as the ECO's margin round
# does (eco/flow/eco_margin.tcl):
#   1. setup at SS, by threshold flavour only, which keeps every cell's
#      footprint and place and so every wire;
#   2. hold at FF, by repair_timing -hold, then one delay buffer in front
#      of each endpoint that it leaves under the aim;
#   3. hold in shift mode, by route_repair.tcl's repair_shift_hold.
# route_repair.tcl, sourced in its margin mode, extracts, places the new
# cells with every other cell locked, routes the touched nets only and
# extracts again for its report.
source $::env(SCRIPTS_DIR)/util.tcl

# Aims in the flow's timing, in ps. On the ECO database of run 016 these
# aims gave 15.9 ps of setup at SS and 6.7 ps of hold at FF in sign-off.
set ::margin_setup 15.0
set ::margin_hold  10.0

proc margin_line {line} {
    puts $line
    set stream [open [file join $::env(REPORTS_DIR) route_margin.rpt] a]
    puts $stream $line
    close $stream
}

# Functional slack and the endpoints under the aims
proc margin_slacks {label} {
    set test_pins [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_pins
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set setup_low [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $::margin_setup]]
    set hold_low  [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $::margin_hold]]
    unset_case_analysis $test_pins
    set all_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    margin_line [format "Route margin, %s: functional setup SS %.1f ps (%d endpoints under %.0f ps), hold FF %.1f ps (%d endpoints under %.0f ps); hold FF with the test pins free %.1f ps" \
                     $label $setup $setup_low $::margin_setup $hold $hold_low $::margin_hold $all_hold]
}

# ----------------------------------------------------------------------------
# The edits, called by route_repair.tcl with the extracted parasitics and
# the SDC read; returns the count of hold endpoints mended by hand
# ----------------------------------------------------------------------------
proc route_eco_edit {block stem threads} {
    file delete [file join $::env(REPORTS_DIR) route_margin.rpt]
    margin_slacks "before"

    # 1. Setup by threshold flavour
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $::margin_setup} {
        repair_timing -setup -setup_margin $::margin_setup -sequence vt_swap
    }
    margin_slacks "after the flavour swaps"

    # 2. Hold
    repair_timing -hold -hold_margin $::margin_hold -setup_margin $::margin_setup
    set leftovers [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                       -endpoint_path_count 1 -slack_max $::margin_hold]
    # The endpoints are named before any buffer goes in: a netlist edit
    # leaves the path ends found before it unusable (OpenSTA aborts on them)
    set ports {}
    set pin_names {}
    foreach path_end $leftovers {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            lappend ports [get_full_name $pin]
        } else {
            lappend pin_names [get_full_name $pin]
        }
    }
    foreach name $ports {
        margin_line "Route margin: hold under the aim at the port $name, not mended here"
    }
    set mended 0
    foreach name $pin_names {
        # A buffer in front of the pin delays its setup path as well
        set pin [get_pins $name]
        set setup_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
        set pin_setup [expr {$setup_end eq "" ? 1e6 : [sta::time_sta_ui [get_property $setup_end slack]]}]
        if {$pin_setup < $::margin_setup + 30.0} {
            margin_line [format "Route margin: hold under the aim at %s, setup %.1f ps: no buffer" $name $pin_setup]
            continue
        }
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
            -buffer_name route_margin_hold_$mended -net_name route_margin_hold_net_$mended
        incr mended
    }
    margin_slacks "after the hold repair (placement estimates of the new nets)"

    # 3. Hold in shift mode, with the functional constraints read again after it
    set shift_endpoints [repair_shift_hold $::margin_hold $::margin_setup]
    margin_line "Route margin: $shift_endpoints hold endpoints under the aim in shift mode only"
    margin_slacks "after the shift-mode hold repair"

    margin_line "Route margin: $mended hold endpoints mended by hand"
    return $mended
}

# ----------------------------------------------------------------------------
# The round
# ----------------------------------------------------------------------------
set ::env(ROUTE_REPAIR_INPUT)  $::env(ROUTE_MARGIN_INPUT)
set ::env(ROUTE_REPAIR_OUTPUT) $::env(ROUTE_MARGIN_OUTPUT)
if {[env_var_exists_and_non_empty ROUTE_MARGIN_THREADS]} {
    set ::env(ROUTE_REPAIR_THREADS) $::env(ROUTE_MARGIN_THREADS)
}
set ::route_repair_mode margin
source $::env(FLOW_SCRIPTS)/route_repair.tcl
