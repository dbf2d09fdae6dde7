# ============================================================================
# route_repair.tcl: slew, setup and hold repair after detailed routing
# ============================================================================
# Inputs: ROUTE_REPAIR_INPUT (routed .odb), ROUTE_REPAIR_SDC (default FLOW_SDC_FILE), ROUTE_REPAIR_OUTPUT (.odb), ROUTE_REPAIR_THREADS (default NUM_CORES), and ORFS's platform and flow settings
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_REPAIR_INPUT)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set threads $::env(NUM_CORES)
if {[env_var_exists_and_non_empty ROUTE_REPAIR_THREADS]} {
    set threads $::env(ROUTE_REPAIR_THREADS)
}
set_thread_count $threads

set block  [ord::get_db_block]
set output $::env(ROUTE_REPAIR_OUTPUT)
set stem   [file rootname $output]

# Fill goes back in at the fill stage
remove_fillers

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Parasitics come from a session of their own: extract_parasitics rewrites
# every routed wire in the database that it reads (it drops the patch
# rectangles and recodes the paths), and a later detailed_route then takes
# almost every net as faulty.
proc read_routed_parasitics {odb spef threads} {
    exec env ROUTE_REPAIR_EXTRACT_ODB=$odb ROUTE_REPAIR_EXTRACT_SPEF=$spef \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
        $::env(FLOW_SCRIPTS)/route_repair_extract.tcl >&@ stdout
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Slack, slew and violation counts, as the flow times the design (test pins
# free) and in functional mode (test pins held low, as sign-off does). The
# SDC sets no fanout limit, and OpenSTA's fanout count crashes without one.
proc report_repair {stage} {
    set report [file join $::env(REPORTS_DIR) route_repair_$stage.rpt]
    set lines  {}
    set test_pins [get_ports {test_mode scan_en}]
    foreach view {flow functional} {
        if {$view eq "functional"} {
            set_case_analysis 0 $test_pins
        }
        foreach scene [sta::scenes] {
            lappend lines [format "%-8s %-10s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" \
                               $stage $view $scene \
                               [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                               [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        }
        lappend lines [format "%-8s %-10s violations: setup %d, hold %d, slew %d (worst slack %.1f ps), cap %d" \
                           $stage $view [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
                           [sta::max_slew_violation_count] [sta::time_sta_ui [sta::max_slew_check_slack]] \
                           [sta::max_capacitance_violation_count]]
        if {$view eq "functional"} {
            report_checks -path_delay max -scenes slow -group_path_count 10 -format summary > $report
            report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report
            report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
            report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $report
            report_check_types -max_slew -max_capacitance -violators >> $report
            unset_case_analysis $test_pins
        }
    }
    set summary [open $report a]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary
}

# Master, location and orientation of every instance
proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# The pins of every signal net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# A master's name without its threshold flavour
proc layout_name {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC counts port budgets from the extracted clock arrival, so it is
# read once the parasitics are in.
read_routed_parasitics $::env(ROUTE_REPAIR_INPUT) ${stem}_before.spef $threads

set ::clock_tree_built 1
set sdc $::env(FLOW_SDC_FILE)
if {[env_var_exists_and_non_empty ROUTE_REPAIR_SDC]} {
    set sdc $::env(ROUTE_REPAIR_SDC)
}
read_sdc $sdc

report_repair before

set placement_before [placement_state $block]
set pins_before      [net_pins $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins cover the difference between a repaired net's global route
# estimate and its detailed wire, and the load that new wires put on their
# neighbours. The slew margin takes the SDC's 320 ps data limit down to
# 288 ps.
set slew_margin_pct 10
set setup_margin    15
set hold_margin     10

global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct

# Setup is repaired by threshold flavour, size and pin order only, which
# keep each net's topology, so that a changed net's global route estimate
# stays close to its detailed wire. A gate cloned behind a walker flop
# loaded the flop's output: a side path that the repair saw at +22 ps came
# out at -16 ps once routed and extracted.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap,sizeup,swap
repair_timing -hold -hold_margin $hold_margin

# repair_timing -hold leaves a few endpoints in every round (RSZ-0064).
# Each gets one more hold buffer in front of its own pin.
set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
set mended 0
foreach path_end $leftovers {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins [get_full_name $pin]] \
        -buffer_name route_repair_hold_$mended -net_name route_repair_hold_net_$mended
    incr mended
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement_before $name] &&
        [dict get $placement_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net is routed again when one of its cells is new, moved or resized, or
# when its pins changed. The global router takes the wires off the nets
# of a cell that changed only its threshold flavour as well, although the
# flavours share one layout; those are counted apart.
set placement_after [placement_state $block]
set pins_after      [net_pins $block]

set added   0
set removed 0
set resized 0
set flavour 0
set changed_cells {}
dict for {name state} $placement_after {
    if {![dict exists $placement_before $name]} {
        incr added
        lappend changed_cells $name
        continue
    }
    lassign [dict get $placement_before $name] master location orient
    lassign $state new_master new_location new_orient
    if {$master ne $new_master} {
        if {[layout_name $master] eq [layout_name $new_master]} {
            incr flavour
        } else {
            incr resized
        }
    }
    if {$master ne $new_master || $location ne $new_location || $orient ne $new_orient} {
        lappend changed_cells $name
    }
}
dict for {name state} $placement_before {
    if {![dict exists $placement_after $name]} {
        incr removed
    }
}

set touched [dict create]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) route_repair_congestion.rpt]

# The global router also takes the wires off the nets that it routes again
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

# ----------------------------------------------------------------------------
# Detailed routing of the unrouted nets
# ----------------------------------------------------------------------------
# Nets that keep their wires start as routed, so the first iterations route
# only the others. The clock tree's rules (double spacing, default width)
# are taken off for this routing and put back after it: read back from the
# database, the tree's own wires break them at the M1 and M2 pins in several
# hundred places, which the router would then reroute on the clock nets.
set tree_rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set tree_rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}

detailed_route -output_drc [file join $::env(REPORTS_DIR) route_repair_drc.rpt] \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers [drt::detailed_route_num_drvs]

dict for {name rule} $tree_rules {
    [$block findNet $name] setNonDefaultRule $rule
}

check_antennas -report_file [file join $::env(REPORTS_DIR) route_repair_antennas.log]
if {![design_is_routed]} {
    utl::error FLW 940 "Design has unrouted nets after the repair"
}

write_db $output

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
read_routed_parasitics $output ${stem}.spef $threads
report_repair after

set line [format "Route repair: %d cells added, %d resized, %d of threshold flavour only, %d removed, %d hold endpoints mended by hand, %d nets routed again, %d router markers" \
              $added $resized $flavour $removed $mended $unrouted $markers]
puts $line
set summary [open [file join $::env(REPORTS_DIR) route_repair_after.rpt] a]
puts $summary $line
close $summary
