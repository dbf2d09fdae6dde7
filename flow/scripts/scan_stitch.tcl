# ============================================================================
# scan_stitch.tcl: stitch the scan chains by location
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_rules.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The clock port that an instance's clock pin is fed from, through clock
# gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# A cell's centre in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# The net of an input port, made if the port has none
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# A new cell at a given centre, placed for legalisation later
proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove a cell whose outputs nothing reads any more, and then whatever
# drove it alone: the tie cell that held a scan output low, and any buffer
# in front of it
proc remove_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                return
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    return
                }
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        foreach driver $drivers {
            remove_unread $driver
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flops {clk_reg {} clk_core {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_reg clk_core}} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
}

# ----------------------------------------------------------------------------
# Order by clock gate, then by location
# ----------------------------------------------------------------------------
# A shift path has no logic, so any clock skew between its two flops must
# be made up by hold buffers. Run 008 needed 9,955 of them on scan inputs,
# most where a chain passed between registers of different clock gates.
# Flops are therefore kept together by the cell that drives their clock
# net (a clock gate, or the clock port itself), and the groups follow one
# another from west to east by their centre. Inside a group, the group's
# width is walked in vertical stripes, down one and up the next. clk_reg
# flops lead, so that the chain that holds them changes clock only once,
# behind a lockup latch.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

set stripe_width [expr {15 * [$block getDbUnitsPerMicron]}]
set order {}
foreach domain {clk_reg clk_core} {
    set groups [dict create]
    foreach inst [dict get $flops $domain] {
        dict lappend groups [clock_group $inst] $inst
    }

    set placed_groups {}
    dict for {group members} $groups {
        set xs {}
        foreach inst $members {
            lappend xs [lindex [centre $inst] 0]
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        lappend placed_groups [list $centre_x $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }

    foreach entry [lsort -integer -index 0 $placed_groups] {
        lassign $entry centre_x group west east
        set members [dict get $groups $group]
        set stripes [expr {max(1, min(2 * $chains, ($east - $west) / $stripe_width))}]
        set width   [expr {($east - $west) / $stripes + 1}]
        set ranked  {}
        foreach inst $members {
            lassign [centre $inst] x y
            set stripe [expr {min($stripes - 1, ($x - $west) / $width)}]
            set height [expr {$stripe % 2 ? $y : -$y}]
            lappend ranked [list $stripe $height $inst $domain]
        }
        lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every chain inverts at each flop. A chain's last
# flop drives its scan output through a buffer in place of the tie cell
# that the RTL left there.
set total   [llength $order]
set lengths {}
set start   0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set links  [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    # The port buffer: the flow buffers only ports that have loads, and the
    # RTL leaves scan_in unread
    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set scan_in      [port_net $scan_in_port]
    set buffered     0
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set scan_in [[[$iterm getInst] findITerm Y] getNet]
            set buffered 1
        }
    }
    if {!$buffered} {
        set pin_box [$scan_in_port getBBox]
        set buffer  [add_cell BUFx2_ASAP7_75t_L scan_in_buffer_$chain \
                         [list [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]]]
        [$buffer findITerm A] connect $scan_in
        set scan_in [output_net $buffer Y]
    }

    set previous   ""
    set chain_net  $scan_in
    foreach link $links {
        lassign $link stripe height inst domain
        if {$previous ne "" && [lindex $previous 3] eq "clk_reg" && $domain eq "clk_core"} {
            set launch [lindex $previous 2]
            set lockup [add_cell DLLx1_ASAP7_75t_L scan_lockup_$chain [centre $launch]]
            [$lockup findITerm D] connect $chain_net
            [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set chain_net [output_net $lockup Q]
            puts "Scan: chain $chain passes from clk_reg to clk_core through [$lockup getName]"
        }
        [$inst findITerm SI] connect $chain_net
        set chain_net [output_net $inst QN]
        set previous  $link
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unread $driver
        }
    }
    set buffer [add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$chain [centre [lindex $previous 2]]]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
}
puts "Scan: $chains chains of $lengths flops, $total in all"
