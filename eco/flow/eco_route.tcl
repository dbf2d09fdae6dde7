# ============================================================================
# eco_route.tcl: detailed route of the nets that the ECO touched
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_1_eco.odb
read_guides $::env(RESULTS_DIR)/5_1_eco.guide
set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_route.rpt a]
set pins_file $::env(RESULTS_DIR)/eco_route_pins.txt

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Pins that stopped an earlier attempt
# ----------------------------------------------------------------------------
# A frozen net whose wire meets a pin away from the access points that
# the router finds now stops the route with DRT-1231. Such pins sit on
# cells next to the new ones, so each one that an attempt reports has its
# own net routed afresh, with the signal nets of every cell that stands
# within 0.5 um of a new cell in its row.
set released {}
if {[file size $pins_file]} {
    set file [open $pins_file]
    set pins [split [string trim [read $file]] \n]
    close $file

    set file [open $::env(REPORTS_DIR)/eco_cells.txt]
    set new_cells [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set new_cells [lindex [split $line " "] 0] 1
    }
    close $file

    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {$dbu / 2}]
    set rows   [dict create]
    foreach name [dict keys $new_cells] {
        set box [[$block findInst $name] getBBox]
        dict lappend rows [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }

    set nets [dict create]
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
            utl::error FLW 962 "The pin $pin that stopped the router is not in the database."
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMin] <= [lindex $span 1] && [$box xMax] >= [lindex $span 0]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                        dict set nets $net 1
                    }
                }
                break
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend released $net
        }
    }
    puts $report "Attempt after DRT-1231 on [llength $pins] pins: [llength $released] more nets routed afresh"
}

set routed [llength [unrouted_nets]]
puts $report "Nets to route: $routed"
flush $report

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The clock tree's rules are taken off for this routing and put back after
# it: read back from the database, the tree's own wires break them at the
# M1 and M2 pins, and the router would reroute the clock nets there.
set tree_rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set tree_rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                    -or_seed $::env(OR_SEED) \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                    -verbose 1]

# The router's own messages are kept apart, so that the pin of a DRT-1231
# can be read back: the error itself carries only its number.
set messages $::env(RESULTS_DIR)/eco_route_messages.log
utl::teeFileBegin $messages
set failed [catch {detailed_route {*}$route_args} message]
utl::teeFileEnd
if {$failed} {
    set file [open $messages]
    set text [read $file]
    close $file
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\]?\s+Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins]} {
        error $message
    }
    set file [open $pins_file a]
    puts $file [join $pins \n]
    close $file
    puts $report "Stopped with DRT-1231 on [join $pins {, }]"
    close $report
    exit 3
}
set markers [drt::detailed_route_num_drvs]

# Antenna repair on the rerouted nets, as the flow does after its route
set antennas [check_antennas]
if {$antennas} {
    puts $report "Antenna violations after the route: $antennas; repaired and routed again"
    if {[repair_antennas]} {
        detailed_route {*}$route_args
        set markers [drt::detailed_route_num_drvs]
    }
    set antennas [check_antennas]
}

dict for {name rule} $tree_rules {
    [$block findNet $name] setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
puts $report "Router markers left: $markers"
puts $report "Antenna violations: $antennas"
puts $report "Nets left without a wire: [llength [unrouted_nets]]"
close $report
if {![design_is_routed]} {
    utl::error FLW 963 "The design has unrouted nets after the ECO route."
}

write_db $::env(RESULTS_DIR)/5_2_eco.odb
