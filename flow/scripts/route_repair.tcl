# ============================================================================
# route_repair.tcl: slew, setup and hold repair after detailed routing
# ============================================================================
# Inputs: ROUTE_REPAIR_INPUT (routed .odb), ROUTE_REPAIR_SDC (default FLOW_SDC_FILE), ROUTE_REPAIR_OUTPUT (.odb), ROUTE_REPAIR_THREADS (default NUM_CORES), and ORFS's platform and flow settings
# The shift mode SDC, ptw_top_shift.sdc, is read from FLOW_SDC_FILE's folder.
source $::env(SCRIPTS_DIR)/util.tcl

# The ECO round on the repaired database (route_eco.tcl) sources this
# script with ::route_repair_mode set to eco, and the margin round after
# it (route_margin.tcl) with margin. It keeps the renaming,
# parasitics, placement and routing steps, and puts its own edits
# (route_eco_edit) in place of the clock pin moves and the repair. Those
# edits end with repair_shift_hold, as the repair does.
set ::repair_mode repair
if {[info exists ::route_repair_mode]} {
    set ::repair_mode $::route_repair_mode
}
set ::report_stem [dict get {repair route_repair eco route_eco margin route_margin} $::repair_mode]

# ----------------------------------------------------------------------------
# Detailed routing session
# ----------------------------------------------------------------------------
# The detailed route of the repaired database runs in a session of its own
# (this script again, with ROUTE_REPAIR_DROUTE_INPUT set), so that a stop
# on a pin without access point (DRT-1231) leaves the repair session
# standing, which then takes the wires off more nets and starts it again.
# Inputs: ROUTE_REPAIR_DROUTE_INPUT (.odb before detailed routing),
# ROUTE_REPAIR_DROUTE_GUIDES (global route guides of every net),
# ROUTE_REPAIR_DROUTE_NETS (nets whose wires are taken off first),
# ROUTE_REPAIR_DROUTE_RULES (tree nets and their non-default rules, put
# back after routing), ROUTE_REPAIR_DROUTE_OUTPUT (.odb) and
# ROUTE_REPAIR_DROUTE_MARKERS (file that receives the router's marker count),
# ROUTE_REPAIR_DROUTE_STEM (name stem of its reports).
if {[env_var_exists_and_non_empty ROUTE_REPAIR_DROUTE_INPUT]} {
    set droute_stem $::env(ROUTE_REPAIR_DROUTE_STEM)
    read_db $::env(ROUTE_REPAIR_DROUTE_INPUT)
    read_guides $::env(ROUTE_REPAIR_DROUTE_GUIDES)
    set block [ord::get_db_block]
    set stream [open $::env(ROUTE_REPAIR_DROUTE_NETS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    set destroyed 0
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 941 "Route repair: net $name of the rip-up list is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "Route repair: wires taken off $destroyed more nets ahead of detailed routing"

    detailed_route -output_drc [file join $::env(REPORTS_DIR) ${droute_stem}_drc.rpt] \
        -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set markers [drt::detailed_route_num_drvs]

    set stream [open $::env(ROUTE_REPAIR_DROUTE_RULES)]
    foreach {name rule} [read $stream] {
        set ndr [$block findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
            utl::error FLW 942 "Route repair: non-default rule $rule of net $name is not in the database"
        }
        [$block findNet $name] setNonDefaultRule $ndr
    }
    close $stream

    check_antennas -report_file [file join $::env(REPORTS_DIR) ${droute_stem}_antennas.log]
    if {![design_is_routed]} {
        utl::error FLW 940 "Design has unrouted nets after the repair"
    }
    write_db $::env(ROUTE_REPAIR_DROUTE_OUTPUT)
    set stream [open $::env(ROUTE_REPAIR_DROUTE_MARKERS) w]
    puts $stream $markers
    close $stream
    exit
}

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

# Flat names for the tree scripts' cells and nets
# The clock tree scripts name their buffers and nets after the clock gate
# or macro that they serve, with its '/', brackets and dots, and a delay
# buffer shares its name with its output net. A SPEF reader takes '/' as
# the hierarchy divider and a net node that is named like a cell as a pin,
# and drops those parasitics (STA-1648, STA-1650, STA-1652), so they are
# renamed before any extraction.
proc flat_name {name} {
    return [string map {"\\\[" _ "\\\]" _ / _ \[ _ \] _ . _} $name]
}

set flat_names 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkdly_|clkbuf_macro_)} $name] && [regexp {[/.\[\]]} $name]} {
        $inst rename [flat_name $name]
        incr flat_names
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(clkdly_|clknet_macro_)} $name]} {
        set flat [flat_name $name]
        if {[$block findInst $flat] ne "NULL"} {
            set flat ${flat}_net
        }
        if {$flat ne $name} {
            $net rename $flat
            incr flat_names
        }
    }
}
puts "Route repair: $flat_names tree cells and nets given flat names"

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
# free), in functional mode (test pins held low, as sign-off does) and in
# shift mode (test pins free, since OpenSTA passes no clock edge through a
# clock gate whose test enable is held high). The SDC sets no fanout
# limit, and OpenSTA's fanout count crashes without one.
proc report_repair {stage} {
    set report [file join $::env(REPORTS_DIR) ${::report_stem}_$stage.rpt]
    set lines  {}
    set test_pins [get_ports {test_mode scan_en}]
    foreach view {flow functional shift} {
        if {$view eq "functional"} {
            set_case_analysis 0 $test_pins
        }
        if {$view eq "shift"} {
            read_shift_constraints
            lappend lines {*}[lockup_step_slack $stage]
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
                           [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
                           [sta::max_capacitance_violation_count]]
        if {$view eq "functional"} {
            report_checks -path_delay max -scenes slow -group_path_count 10 -format summary > $report
            report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report
            report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
            report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $report
            report_check_types -max_slew -max_capacitance -violators >> $report
            unset_case_analysis $test_pins
        }
        if {$view eq "shift"} {
            report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report
            read_functional_constraints
        }
    }
    set summary [open $report a]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary
}

# Shift mode runs both clock pins from the tester's one clock, so the
# paths between the two trees have a hold check there that the functional
# constraints cut by clock. OpenSTA adds each SDC to the constraints that
# it holds, so the functional clock-to-clock exceptions are taken off
# before the shift SDC is read. The shift SDC's own exceptions, by pin,
# lie inside those and change nothing once the functional SDC is back.
proc read_shift_constraints {} {
    unset_path_exceptions -from [get_clocks clk_reg] -to [get_clocks clk_core]
    unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_reg]
    read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] ptw_top_shift.sdc]
}

proc read_functional_constraints {} {
    read_sdc $::route_repair_sdc
}

# Setup and hold of scan chain 0's step from clk_reg to clk_core: into
# the lockup latch, and from it into the first clk_core flop
proc lockup_step_slack {stage} {
    set lines {}
    set latch_d [get_pins scan_lockup_0/D]
    set latch_q [get_pins scan_lockup_0/Q]
    foreach scene [sta::scenes] {
        set slacks {}
        foreach {side segment} [list max [list -to $latch_d] min [list -to $latch_d] \
                                    max [list -through $latch_q] min [list -through $latch_q]] {
            set path_end [lindex [find_timing_paths {*}$segment -path_delay $side -scenes $scene] 0]
            lappend slacks [expr {$path_end eq "" ? "none" : [format %.1f [get_property $path_end slack]]}]
        }
        lappend lines [format "%-8s %-10s %-5s lockup step: into the latch setup %s, hold %s ps; out of it setup %s, hold %s ps" \
                           $stage shift $scene {*}$slacks]
    }
    return $lines
}

# Names of the hold endpoints under a margin
proc hold_endpoints {margin} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        dict set names [get_full_name [get_property $path_end endpoint]] 1
    }
    return $names
}

# Hold repair in shift mode, after the round's functional repair. It runs
# only where shift has hold endpoints under the margin that the
# functional constraints leave above it, so that a design to which shift
# adds nothing keeps its functional result. It leaves the functional
# constraints read and returns the count of those endpoints.
proc repair_shift_hold {hold_margin setup_margin} {
    set functional [hold_endpoints $hold_margin]
    read_shift_constraints
    set shift_only {}
    foreach name [dict keys [hold_endpoints $hold_margin]] {
        if {![dict exists $functional $name]} {
            lappend shift_only $name
        }
    }
    set report [open [file join $::env(REPORTS_DIR) ${::report_stem}_shift.rpt] a]
    set line [format "Shift: %d hold endpoints under %.1f ps that the functional constraints leave above it" \
                  [llength $shift_only] $hold_margin]
    puts $line
    puts $report $line
    foreach name $shift_only {
        puts $report "  $name"
    }
    if {[llength $shift_only]} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    foreach scene [sta::scenes] {
        set line [format "Shift after its repair: %-5s setup WNS %7.1f ps  hold WNS %7.1f ps" $scene \
                      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $report $line
    }
    close $report
    read_functional_constraints
    return [llength $shift_only]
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
write_db ${stem}_named.odb
read_routed_parasitics ${stem}_named.odb ${stem}_before.spef $threads

set ::clock_tree_built 1
set ::route_repair_sdc $::env(FLOW_SDC_FILE)
if {[env_var_exists_and_non_empty ROUTE_REPAIR_SDC]} {
    set ::route_repair_sdc $::env(ROUTE_REPAIR_SDC)
}
read_sdc $::route_repair_sdc
file delete [file join $::env(REPORTS_DIR) ${::report_stem}_shift.rpt]

report_repair before

set placement_before [placement_state $block]
set pins_before      [net_pins $block]

# The global router follows every netlist change from here on, the clock
# pin moves too: a leaf net that gains a register outside this incremental
# round keeps its old guide, and its driver is then visited by none
# (DRT-0222)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# Two kinds of register clock pin are moved to a nearby leaf net of their
# own branch: a register left on a trunk net, whose long wire gives it the
# trunk's slew, and a port register whose arrival lies further from the
# mean than the skew bar allows less a margin. The leaf whose registers
# arrive closest to the mean is taken, and the repair below then times
# the moved registers' paths again.
set moved_pins 0
if {$::repair_mode eq "repair"} {
set skew_bar    [expr {max(0.05 * 1111.0, 30.0)}]
set skew_aim    [expr {$skew_bar - 12.0}]
set leaf_reach  [ord::microns_to_dbu 25.0]
set leaf_limit  28

# A clock buffer or gate that drives a load; the tree's dummy loads drive none
proc drives_clock {inst} {
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

# The clock gate or port at the head of a net's branch
proc branch_head {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# Pins are named as the database names them, with its escapes
proc db_pin_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set register_pins [dict create]
set arrival_sum   0.0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set register_pins [db_pin_name $pin] $arrival
    set arrival_sum [expr {$arrival_sum + $arrival}]
}
set arrival_mean [expr {$arrival_sum / [dict size $register_pins]}]

# Leaf nets: clock nets whose sinks are registers only
set leaves [dict create]
set trunk_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $register_pins $pin_name]} {
            lappend registers $pin_name
        } elseif {[drives_clock [$iterm getInst]]} {
            incr buffers
        }
    }
    if {$driver eq "" || ![llength $registers]} {
        continue
    }
    if {$buffers} {
        lappend trunk_pins {*}$registers
        continue
    }
    set sum 0.0
    foreach pin_name $registers {
        set sum [expr {$sum + [dict get $register_pins $pin_name]}]
    }
    dict set leaves [$net getName] [list [branch_head $net] [$driver getLocation] \
                                        [expr {$sum / [llength $registers]}] [llength $registers]]
}

# Port registers, as the skew bar counts them
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {([$end is_check] || [$end is_latch_check]) && ![$end is_path_delay]} {
        lappend port_pins [db_pin_name [[$end target_clk_path] pin]]
    }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$start is_top_level_port] && [get_property $start direction] eq "input"} {
        lappend port_pins [db_pin_name $start]
    }
}

# A port register moves to a leaf closer to the mean, a trunk register to
# any leaf within the aim
set movers [dict create]
foreach pin_name [lsort -unique $port_pins] {
    if {[dict exists $register_pins $pin_name]} {
        set offset [expr {abs([dict get $register_pins $pin_name] - $arrival_mean)}]
        if {$offset > $skew_aim} {
            dict set movers $pin_name $offset
        }
    }
}
foreach pin_name $trunk_pins {
    if {![dict exists $movers $pin_name]} {
        dict set movers $pin_name $skew_aim
    }
}

set moved_pins 0
foreach pin_name [lsort [dict keys $movers]] {
    set slash    [string last / $pin_name]
    set inst     [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm    [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set old_net  [$iterm getNet]
    set head     [branch_head $old_net]
    lassign [$inst getLocation] x y
    set best     ""
    set best_off [dict get $movers $pin_name]
    dict for {leaf state} $leaves {
        lassign $state leaf_head location mean count
        lassign $location leaf_x leaf_y
        if {$leaf_head ne $head || $leaf eq [$old_net getName] || $count >= $leaf_limit ||
            abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_reach} {
            continue
        }
        set offset [expr {abs($mean - $arrival_mean)}]
        if {$offset < $best_off} {
            set best     $leaf
            set best_off $offset
        }
    }
    if {$best eq ""} {
        puts [format "Route repair: no leaf for %s at %.1f ps (mean %.1f)" $pin_name \
                  [dict get $register_pins $pin_name] $arrival_mean]
        continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lassign [dict get $leaves $best] leaf_head location mean count
    dict set leaves $best [list $leaf_head $location $mean [expr {$count + 1}]]
    puts [format "Route repair: %s from %s (%.1f ps) to %s (%.1f ps), mean %.1f ps" $pin_name \
              [$old_net getName] [dict get $register_pins $pin_name] $best $mean $arrival_mean]
    incr moved_pins
}
puts "Route repair: $moved_pins register clock pins moved to other leaves"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins cover the difference between a repaired net's global route
# estimate and its detailed wire, and the load that new wires put on their
# neighbours. The slew margin takes the SDC's 320 ps data limit down to
# 288 ps.
if {$::repair_mode eq "repair"} {
set slew_margin_pct 10
set setup_margin    15
set hold_margin     10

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

repair_shift_hold $hold_margin $setup_margin
} else {
    set mended [route_eco_edit $block $stem $threads]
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

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) ${::report_stem}_congestion.rpt]
# The routing session reads the guides from this file: the database keeps
# the guides of the first global route, not those of the changed nets
# (DRT-0222 on a moved clock pin's leaf net without it)
set guides ${stem}_droute.guide
write_guides $guides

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
set tree_rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend tree_rules [$net getName] [[$net getNonDefaultRule] getName]
        $net setNonDefaultRule NULL
    }
}
set rules_file ${stem}_droute_rules.txt
set stream [open $rules_file w]
foreach {name rule} $tree_rules {
    puts $stream [list $name $rule]
}
close $stream
set pre_droute ${stem}_pre_droute.odb
write_db $pre_droute

# The router rips up untouched nets around its markers, and one of their
# pins can then lack an access point: the run stops with DRT-1231 (see
# 'signoff help closing', asap7 at 20,000 cells and more). The nets on
# that pin's cell and on every cell within the window around it lose
# their wires too, and the route starts again from the same database. The
# window widens with each attempt. Tree nets keep their wires unless they
# are on the named pin itself.
proc pin_neighbour_nets {block pin_name window} {
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 943 "Route repair: no cell $inst_name for the router's pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    set nets {}
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
    }
    set box  [$inst getBBox]
    set grow [expr {int($window * [$block getDbUnitsPerMicron])}]
    set xl [expr {[$box xMin] - $grow}]
    set yl [expr {[$box yMin] - $grow}]
    set xh [expr {[$box xMax] + $grow}]
    set yh [expr {[$box yMax] + $grow}]
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $xl || [$obox xMin] > $xh || [$obox yMax] < $yl || [$obox yMin] > $yh} {
            continue
        }
        foreach it [$other getITerms] {
            set net [$it getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[lsearch -exact $::route_repair_tree_nets [$net getName]] >= 0} {
                continue
            }
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

set ::route_repair_tree_nets [dict keys $tree_rules]
set rip_up   {}
set attempts 0
set droute_markers ${stem}_droute_markers.txt
while 1 {
    incr attempts
    set nets_file ${stem}_droute_nets.txt
    set stream [open $nets_file w]
    puts $stream [join $rip_up "\n"]
    close $stream
    set log [file join $::env(LOG_DIR) 5_2_${::repair_mode}_droute_$attempts.log]
    puts "Route repair: detailed routing, attempt $attempts, [llength $rip_up] more nets ripped up (log $log)"
    set failed [catch {
        exec env ROUTE_REPAIR_DROUTE_INPUT=$pre_droute ROUTE_REPAIR_DROUTE_NETS=$nets_file ROUTE_REPAIR_DROUTE_GUIDES=$guides \
            ROUTE_REPAIR_DROUTE_RULES=$rules_file ROUTE_REPAIR_DROUTE_OUTPUT=$output \
            ROUTE_REPAIR_DROUTE_MARKERS=$droute_markers ROUTE_REPAIR_DROUTE_STEM=$::report_stem \
            $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
            $::env(FLOW_SCRIPTS)/route_repair.tcl |& tee $log >@ stdout
    } message]
    if {!$failed} {
        break
    }
    if {![file exists $log]} {
        utl::error FLW 946 "Route repair: detailed routing session did not start ($message)"
    }
    set stream [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
        utl::error FLW 944 "Route repair: detailed routing stopped without DRT-1231 ($message); see $log"
    }
    if {$attempts >= 5} {
        utl::error FLW 945 "Route repair: detailed routing stopped with DRT-1231 in $attempts attempts; see $log"
    }
    set window [expr {1.0 * $attempts}]
    foreach {match pin} $pins {
        set nets [pin_neighbour_nets $block $pin $window]
        puts "Route repair: DRT-1231 on $pin: [llength $nets] nets within $window um lose their wires"
        set rip_up [lsort -unique [concat $rip_up $nets]]
    }
}
set stream [open $droute_markers]
set markers [string trim [read $stream]]
close $stream
file delete $pre_droute

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
read_routed_parasitics $output ${stem}.spef $threads
report_repair after

set line [format "Route $::repair_mode: %d clock pins moved, %d cells added, %d resized, %d of threshold flavour only, %d removed, %d hold endpoints mended by hand, %d nets routed again, %d more nets ripped up after DRT-1231 in %d attempts, %d router markers" \
              $moved_pins $added $resized $flavour $removed $mended $unrouted [llength $rip_up] $attempts $markers]
puts $line
set summary [open [file join $::env(REPORTS_DIR) ${::report_stem}_after.rpt] a]
puts $summary $line
close $summary
if {$::repair_mode eq "eco"} {
    route_eco_after $output ${stem}.spef $threads
}
