# ============================================================================
# eco_margin.tcl: margin round on the extracted wires of the routed ECO
# ============================================================================
# Inputs: ECO_DB (routed ECO database with flat names), RESULTS_DIR and
# REPORTS_DIR of the ECO's work folder, ORFS's platform and flow settings.
# Output: RESULTS_DIR/5_2_margin.odb, without fill cells (eco_fill.tcl
# puts them back).
#
# The ECO route of run 013 left the database with 1.3 ps of hold at FF
# and 1.8 ps of setup at SS in sign-off. The setup path runs from the
# input port req_data[50] into u_ingress, far from the change: its input
# budget counts from the clock tree's mean arrival, which the ECO route
# moved 15 ps later (runs/013_eco_closure.rst, section 3). A top that
# times the block flat can read hold inside it a few picoseconds worse
# than the block's own sign-off does, so the round aims at 6 ps of hold
# at FF and 10 ps of setup at SS in sign-off (doc/integration.rst,
# section 2.5):
#   1. setup at SS, by threshold flavour only (RVT to LVT), which keeps
#      every cell's footprint and place;
#   2. hold at FF, by repair_timing -hold, which adds delay buffers and
#      changes no setup slack below the setup margin, then one delay
#      buffer in front of each endpoint that it leaves under the aim.
# The timing reads the extracted wires of this database and the flow's own
# SDC, whose port budgets follow the extracted clock arrival, as
# sign-off's do. The frozen round's script (flow/scripts/route_repair.tcl,
# sourced in its eco mode) extracts, places the new cells with every
# other cell locked, routes globally and in detail the touched nets only,
# mends DRT-1231 stops, and extracts again for its report. The frozen
# flow's own clock slew edits (flow/scripts/route_eco.tcl) are not run
# here: the ECO's clock pin slew passed sign-off (42.7 ps at TT).
source $::env(SCRIPTS_DIR)/util.tcl

# Aims in the flow's timing, in ps. The flow's figures on the run 013
# database equal sign-off's within 0.6 ps (setup +1.2 against +1.8 ps at
# SS, hold +1.3 against +1.3 ps at FF); the repair's new nets are timed
# on global route estimates, which left the frozen round 3.7 ps short of
# its hold aim (route_eco_after.rpt of run 011: aim 5 ps, routed 1.3 ps).
set ::eco_margin_setup 15.0
set ::eco_margin_hold  10.0

proc eco_margin_line {line} {
    puts $line
    set stream [open [file join $::env(REPORTS_DIR) eco_margin.rpt] a]
    puts $stream $line
    close $stream
}

proc eco_margin_slacks {label} {
    set test_pins [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_pins
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set setup_low [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $::eco_margin_setup]]
    set hold_low  [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $::eco_margin_hold]]
    unset_case_analysis $test_pins
    set all_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    eco_margin_line [format "ECO margin, %s: functional setup SS %.1f ps (%d endpoints under %.0f ps), hold FF %.1f ps (%d endpoints under %.0f ps); hold FF with the test pins free %.1f ps" \
                         $label $setup $setup_low $::eco_margin_setup $hold $hold_low $::eco_margin_hold $all_hold]
}

# A master's name without its threshold flavour
proc eco_margin_layout {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# ----------------------------------------------------------------------------
# The edits, called by route_repair.tcl with the extracted parasitics and
# the SDC read; returns the count of hold endpoints mended by hand
# ----------------------------------------------------------------------------
proc route_eco_edit {block stem threads} {
    file delete [file join $::env(REPORTS_DIR) eco_margin.rpt]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    eco_margin_slacks "before"

    # 1. Setup by threshold flavour
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $::eco_margin_setup} {
        repair_timing -setup -setup_margin $::eco_margin_setup -sequence vt_swap
    }
    eco_margin_slacks "after the flavour swaps"

    # 2. Hold
    repair_timing -hold -hold_margin $::eco_margin_hold -setup_margin $::eco_margin_setup
    set leftovers [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                       -endpoint_path_count 1 -slack_max $::eco_margin_hold]
    # The endpoints are named before any buffer goes in: a netlist edit
    # leaves the path ends found before it unusable (OpenSTA aborts on
    # them)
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
        eco_margin_line "ECO margin: hold under the aim at the port $name, not mended here"
    }
    set mended 0
    foreach name $pin_names {
        # A buffer in front of the pin delays its setup path as well
        set pin [get_pins $name]
        set setup_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
        set pin_setup [expr {$setup_end eq "" ? 1e6 : [sta::time_sta_ui [get_property $setup_end slack]]}]
        if {$pin_setup < $::eco_margin_setup + 30.0} {
            eco_margin_line [format "ECO margin: hold under the aim at %s, setup %.1f ps: no buffer" $name $pin_setup]
            continue
        }
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
            -buffer_name eco_margin_hold_$mended -net_name eco_margin_hold_net_$mended
        incr mended
    }
    eco_margin_slacks "after the hold repair (placement estimates of the new nets)"

    # 3. Hold in shift mode, where shift alone has endpoints under the aim
    set shift_endpoints [repair_shift_hold $::eco_margin_hold $::eco_margin_setup]
    eco_margin_line "ECO margin: $shift_endpoints hold endpoints under the aim in shift mode alone"

    # Start cells keep their place: a frozen cell whose footprint changed
    # stops the round, and one that changed flavour only is locked, since
    # route_repair.tcl's placement step moves every changed cell
    set swapped 0
    set locked_file [open ${stem}_locked.txt w]
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 971 "ECO margin: the repair removed the cell $name"
        }
        set now [[$inst getMaster] getName]
        if {$now eq $master} {
            continue
        }
        if {[eco_margin_layout $now] ne [eco_margin_layout $master]} {
            utl::error FLW 972 "ECO margin: the repair changed the footprint of $name ($master to $now)"
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            puts $locked_file $name
        }
        incr swapped
    }
    close $locked_file
    eco_margin_line "ECO margin: $swapped cells changed flavour, $mended hold endpoints mended by hand"
    return $mended
}

proc route_eco_after {odb spef threads} {
}

# ----------------------------------------------------------------------------
# The round
# ----------------------------------------------------------------------------
set ::env(ROUTE_REPAIR_INPUT)   $::env(ECO_DB)
set ::env(ROUTE_REPAIR_OUTPUT)  $::env(RESULTS_DIR)/5_2_margin.odb
set ::env(ROUTE_REPAIR_THREADS) $::env(NUM_CORES)
set ::route_repair_mode eco
source $::env(FLOW_SCRIPTS)/route_repair.tcl
