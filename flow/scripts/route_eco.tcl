# ============================================================================
# route_eco.tcl: ECO round on the extracted wires of the repaired database
# ============================================================================
# Inputs: ROUTE_ECO_INPUT (repaired, routed .odb), ROUTE_ECO_OUTPUT (.odb),
# ROUTE_ECO_THREADS (default NUM_CORES), and ORFS's platform and flow
# settings.
#
# The post-route repair (route_repair.tcl) times its edits on the global
# router's estimates of the nets it changes, and the flow loads the slow
# and fast corners only. This round starts from the repaired database's
# extracted wires and mends what that repair leaves:
#   1. clock pin slew at the typical corner, which sign-off judges: a
#      clock net with a sink over the aim gets a larger driver of the same
#      family and flavour, or, where the wire and not the driver sets the
#      slew, a buffer of its own for its far sinks;
#   2. hold at the fast corner, by repair_timing -hold and, where it leaves
#      an endpoint (RSZ-0064), one delay buffer in front of the pin;
#   3. setup at the slow corner, by threshold flavour, size and pin order,
#      only if the edits above took it under its margin.
#   4. hold in shift mode, by route_repair.tcl's repair_shift_hold, where
#      shift alone has endpoints under the margin.
# Placement of the new and resized cells (every other cell locked), the
# incremental global route, the detailed route of the touched nets in a
# session of its own and the reports are route_repair.tcl's, which this
# script sources with ::route_repair_mode set to eco.
source $::env(SCRIPTS_DIR)/util.tcl

# Clock pin slew aim at the typical corner: sign-off's bar is 60 ps; the
# margin covers the difference between the flow's extraction and sign-off's
set ::eco_clock_slew_limit 60.0
set ::eco_clock_slew_aim   55.0
set ::eco_clock_split_cell BUFx8_ASAP7_75t_L
set ::eco_hold_margin      5
set ::eco_setup_margin     5

# ----------------------------------------------------------------------------
# Clock pin slew at the typical corner, in a session of its own
# ----------------------------------------------------------------------------
# Inputs: ROUTE_ECO_SLEW_DB (.odb), ROUTE_ECO_SLEW_SPEF, ROUTE_ECO_SLEW_SDC,
# ROUTE_ECO_SLEW_OUT (file that receives one line for each clock sink pin,
# a register, macro or clock gate pin on a clock net: pin, slew in ps,
# driving cell, its master). The flow's sessions load the
# slow and fast libraries; this one loads the platform's typical ones and
# the macros' views (typical-only, so macro figures are estimates).
if {[env_var_exists_and_non_empty ROUTE_ECO_SLEW_DB]} {
    foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(ROUTE_ECO_SLEW_DB)
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    read_spef $::env(ROUTE_ECO_SLEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ROUTE_ECO_SLEW_SDC)
    set block [ord::get_db_block]
    set stream [open $::env(ROUTE_ECO_SLEW_OUT) w]
    set sinks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin  [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 951 "Route ECO: no timing pin for $name"
            }
            set slew [get_property $pin slew_max]
            # The tree's own buffers and inverters are no clock sinks
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            if {$driver eq ""} {
                puts $stream [list $name $slew port port]
            } else {
                puts $stream [list $name $slew [$driver getName] [[$driver getMaster] getName]]
            }
            incr sinks
        }
    }
    close $stream
    if {$sinks == 0} {
        utl::error FLW 952 "Route ECO: no clock sink pin found"
    }
    puts "Route ECO: slew of $sinks clock sink pins written at the typical corner"
    exit
}

# A list of {pin slew driver master} for every clock sink pin. Nets that
# the extraction does not hold (those of new buffers) get a placement
# estimate.
proc eco_clock_slews {odb spef threads} {
    set out [file rootname $spef]_tt_clock_slew.txt
    file delete $out
    exec env ROUTE_ECO_SLEW_DB=$odb ROUTE_ECO_SLEW_SPEF=$spef ROUTE_ECO_SLEW_SDC=$::env(FLOW_SDC_FILE) \
        ROUTE_ECO_SLEW_OUT=$out \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
        $::env(FLOW_SCRIPTS)/route_eco.tcl >&@ stdout
    if {![file exists $out]} {
        utl::error FLW 953 "Route ECO: the typical-corner slew session wrote no $out"
    }
    set stream [open $out]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    return $lines
}

# Worst slew and the pins over a bar
proc eco_slew_summary {lines bar} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach line $lines {
        lassign $line pin slew
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew > $bar} {
            incr over
        }
    }
    return [list $worst $worst_pin $over [llength $lines]]
}

# The next larger master of a clock driver's family and flavour, or ""
proc eco_larger_master {master steps} {
    if {![regexp {^(BUF|ICG)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family size fast suffix]} {
        return ""
    }
    set ladder [dict get {BUF {4 8 12 16f 24} ICG {1 2 3 4 5}} $family]
    set at [lsearch -exact $ladder $size$fast]
    if {$at < 0} {
        set at [lsearch -exact $ladder $size]
    }
    if {$at < 0} {
        return ""
    }
    set next [lindex $ladder [expr {min($at + $steps, [llength $ladder] - 1)}]]
    if {$next eq "$size$fast" || $next eq ""} {
        return ""
    }
    set name ${family}x${next}_$suffix
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

proc eco_report_line {line} {
    puts $line
    set stream [open [file join $::env(REPORTS_DIR) route_eco_after.rpt] a]
    puts $stream $line
    close $stream
}

# ----------------------------------------------------------------------------
# The ECO's edits, called by route_repair.tcl with the extracted parasitics
# and the SDC read; returns the count of hold endpoints mended by hand
# ----------------------------------------------------------------------------
proc route_eco_edit {block stem threads} {
    file delete [file join $::env(REPORTS_DIR) route_eco_after.rpt]

    # 1. Clock pin slew at the typical corner. A driver whose worst sink
    # lies within a quarter over the aim steps one size up. Beyond that the
    # wire sets the slew (the repair's clock pin moves bring far registers
    # onto a leaf), so the sinks over 85% of the aim get a buffer of their
    # own at their centre, which also delays them by one buffer. The
    # database that the session reads is written with each round's
    # changes; unchanged wires keep their extracted parasitics.
    set resized {}
    set splits  0
    set odb ${stem}_named.odb
    for {set round 1} {$round <= 2} {incr round} {
        set lines [eco_clock_slews $odb ${stem}_before.spef $threads]
        lassign [eco_slew_summary $lines $::eco_clock_slew_limit] worst worst_pin over count
        eco_report_line [format "Route ECO: clock slew at TT, round %d: worst %.1f ps at %s, %d of %d sink pins over %.0f ps" \
                             $round $worst $worst_pin $over $count $::eco_clock_slew_limit]
        if {$round == 1} {
            set ::eco_clock_slew_before [list $worst $worst_pin $over $count]
        } elseif {$count != [lindex $::eco_clock_slew_before 3]} {
            utl::error FLW 954 "Route ECO: $count clock sink pins measured after the edits, [lindex $::eco_clock_slew_before 3] before"
        }
        set sinks [dict create]
        foreach line $lines {
            lassign $line pin slew driver master
            dict lappend sinks $driver [list $pin $slew]
        }
        set changed 0
        dict for {driver pins} $sinks {
            set worst_sink [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
            if {$worst_sink <= $::eco_clock_slew_aim} {
                continue
            }
            set inst [$block findInst $driver]
            if {$inst eq "NULL"} {
                eco_report_line "Route ECO: clock sink over the aim behind $driver, which is no cell: not mended"
                continue
            }
            set master [[$inst getMaster] getName]
            set larger [eco_larger_master $master 1]
            if {$worst_sink <= 1.25 * $::eco_clock_slew_aim && $larger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $larger]
                eco_report_line [format "Route ECO: %s from %s to %s (worst sink %.1f ps)" $driver $master $larger $worst_sink]
                lappend resized $driver
                incr changed
                continue
            }

            # Far sinks onto a buffer of their own
            set far {}
            set sum_x 0
            set sum_y 0
            foreach entry $pins {
                lassign $entry pin slew
                if {$slew > 0.85 * $::eco_clock_slew_aim} {
                    set sink [sta::find_pin $pin]
                    if {$sink eq "NULL" || $sink eq ""} {
                        utl::error FLW 955 "Route ECO: no timing pin for the clock sink $pin"
                    }
                    lappend far $sink
                    lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                }
            }
            set name route_eco_clkbuf_$splits
            insert_buffer -buffer_cell $::eco_clock_split_cell -load_pins $far \
                -buffer_name $name -net_name route_eco_clknet_$splits
            # The resizer may number the name it is given, so the buffer is
            # found as the new driver of the far sinks
            set buffer ""
            foreach iterm [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || [[$buffer getMaster] getName] ne $::eco_clock_split_cell} {
                utl::error FLW 956 "Route ECO: the clock buffer $name was not inserted"
            }
            set name [$buffer getName]
            $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            $buffer setPlacementStatus PLACED
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            eco_report_line [format "Route ECO: %d sinks of %s (worst %.1f ps) moved onto %s (%s)" \
                                 [llength $far] $driver $worst_sink $name $::eco_clock_split_cell]
            incr splits
            incr changed
        }
        if {$changed == 0} {
            break
        }
        set odb ${stem}_eco_round_$round.odb
        write_db $odb
    }
    set ::eco_resized_drivers [lsort -unique $resized]
    set ::eco_clock_splits $splits

    # 2. Hold at the fast corner, on the extracted wires of every net that
    # the edits leave alone
    repair_timing -hold -hold_margin $::eco_hold_margin
    set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set mended 0
    foreach path_end $leftovers {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            eco_report_line "Route ECO: hold miss at the port [get_full_name $pin] is not mended here"
            continue
        }
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins [get_full_name $pin]] \
            -buffer_name route_eco_hold_$mended -net_name route_eco_hold_net_$mended
        incr mended
    }

    # 3. Setup at the slow corner, only where the edits took it under margin
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $::eco_setup_margin} {
        eco_report_line [format "Route ECO: setup %.1f ps after the edits, repaired by flavour, size and pin order" $setup]
        repair_timing -setup -setup_margin $::eco_setup_margin -sequence vt_swap,sizeup,swap
    }
    repair_shift_hold $::eco_hold_margin $::eco_setup_margin
    return $mended
}

# The clock slew of the routed result, against the figure before the round
proc route_eco_after {odb spef threads} {
    set lines [eco_clock_slews $odb $spef $threads]
    lassign [eco_slew_summary $lines $::eco_clock_slew_limit] worst worst_pin over count
    lassign $::eco_clock_slew_before before_worst before_pin before_over before_count
    eco_report_line [format "Route ECO: clock slew at TT after routing: worst %.1f ps at %s, %d of %d sink pins over %.0f ps (before: %.1f ps, %d pins); %d clock drivers resized, %d clock buffers added" \
                         $worst $worst_pin $over $count $::eco_clock_slew_limit $before_worst $before_over \
                         [llength $::eco_resized_drivers] $::eco_clock_splits]
    if {$count != $before_count} {
        utl::error FLW 957 "Route ECO: $count clock sink pins measured after routing, $before_count before"
    }
}

# ----------------------------------------------------------------------------
# The round
# ----------------------------------------------------------------------------
set ::env(ROUTE_REPAIR_INPUT)  $::env(ROUTE_ECO_INPUT)
set ::env(ROUTE_REPAIR_OUTPUT) $::env(ROUTE_ECO_OUTPUT)
if {[env_var_exists_and_non_empty ROUTE_ECO_THREADS]} {
    set ::env(ROUTE_REPAIR_THREADS) $::env(ROUTE_ECO_THREADS)
}
set ::route_repair_mode eco
source $::env(FLOW_SCRIPTS)/route_repair.tcl
