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
# section 2.5), with every net within its Liberty slew limit:
#   1. slew, by one buffer beside the driver of each net over a limit for
#      its far loads (eco_margin_slew), which changes no frozen cell;
#   2. setup at SS, by threshold flavour only (RVT to LVT), which keeps
#      every cell's footprint and place;
#   3. hold at FF, by repair_timing -hold, which adds delay buffers and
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

    # 1. Slew
    set slew_buffers [eco_margin_slew]
    eco_margin_slacks "after the slew buffers"

    # 2. Setup by threshold flavour
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $::eco_margin_setup} {
        repair_timing -setup -setup_margin $::eco_margin_setup -sequence vt_swap
    }
    eco_margin_slacks "after the flavour swaps"

    # 3. Hold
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

    # 4. Hold in shift mode, where shift alone has endpoints under the aim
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
    eco_margin_line "ECO margin: $swapped cells changed flavour, $mended hold endpoints mended by hand, $slew_buffers slew buffers"
    return $mended
}

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------
# The splice hands each chain back from the change's last flop to the
# frozen flop that followed the cut, which can stand 80 um away, on the
# net that also feeds the flop's own logic; the Liberty limit at SS is
# 320 ps. Each net that breaks a slew limit gets one buffer beside its
# driver for its loads farther than eco_margin_slew_reach um from it, so
# that no frozen cell changes. A net without such loads is reported and
# left to sign-off. Returns the count of buffers.
set ::eco_margin_slew_reach 20.0
set ::eco_margin_slew_cell  BUFx4_ASAP7_75t_R

proc eco_margin_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        } elseif {[get_ports -quiet [lindex $line 0]] ne ""} {
            eco_margin_line "ECO margin: slew at the port [lindex $line 0]: not mended here"
        } else {
            utl::error FLW 973 "ECO margin: slew report line not understood: $line"
        }
    }
    set count 0
    foreach name [dict keys $nets] {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {$driver eq "" || [llength [get_ports -quiet -of_objects [get_nets $name]]] > 0} {
            eco_margin_line "ECO margin: slew on $name, which a port drives or loads: not mended here"
            continue
        }
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
        set far {}
        foreach pin $loads {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] lx ly
            set reach [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            if {$reach > $::eco_margin_slew_reach} {
                lappend far $pin
            }
        }
        if {[llength $far] == 0} {
            eco_margin_line "ECO margin: slew on $name, with no load farther than $::eco_margin_slew_reach um: not mended here"
            continue
        }
        insert_buffer -buffer_cell $::eco_margin_slew_cell -load_pins $far \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_margin_slew_$count -net_name eco_margin_slew_net_$count
        # The resizer adds a number to the name that it is given
        set buffer ""
        foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $far 0]]] {
            if {[get_property $pin direction] eq "output"} {
                set buffer [[[sta::sta_to_db_pin $pin] getInst] getName]
            }
        }
        eco_margin_line [format "ECO margin: slew on %s, driven by %s: buffer %s for %d of %d loads" \
                             $name [get_full_name $driver] $buffer [llength $far] [llength $loads]]
        incr count
    }
    return $count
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
