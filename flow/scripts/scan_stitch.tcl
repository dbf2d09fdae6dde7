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
# Order by location
# ----------------------------------------------------------------------------
# Each domain is walked in vertical stripes, down one and up the next, so
# that a chain of about two stripes starts and ends near the north edge
# where the scan pins are. clk_reg flops lead, so that the chain that holds
# them changes clock only once, behind a lockup latch.
set core        [$block getCoreArea]
set stripes     [expr {2 * $chains}]
set stripe_size [expr {([$core dx] + $stripes - 1) / $stripes}]

set order {}
foreach domain {clk_reg clk_core} {
    set ranked {}
    foreach inst [dict get $flops $domain] {
        lassign [centre $inst] x y
        set stripe [expr {min($stripes - 1, ($x - [$core xMin]) / $stripe_size)}]
        set height [expr {$stripe % 2 ? $y : -$y}]
        lappend ranked [list $stripe $height $inst $domain]
    }
    lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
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

    set scan_in [port_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set scan_in [[[$iterm getInst] findITerm Y] getNet]
        }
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
