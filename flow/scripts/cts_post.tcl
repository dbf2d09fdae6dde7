# ============================================================================
# cts_post.tcl: macro clock pins, constraints and repair after the tree
# ============================================================================
set block [ord::get_db_block]

# The net that a clock net is buffered from, back through the tree's
# buffers and inverters
proc tree_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own beside the pin, fed from
# the net that feeds the nearest register leaf buffer, so that the macro
# is clocked with the registers around it. A macro clock pin loads 25 fF,
# and hung straight on a leaf net it saw up to 188 ps of slew at TT (run
# 008) against the specification's 60 ps.
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" &&
                  ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "NULL" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    dict lappend leaves [[tree_source $net] getName] $driver
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach detached $::detached_macro_clocks {
    lassign $detached inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set feed [$block findNet $net_name]
    set best ""
    if {[dict exists $leaves $net_name]} {
        foreach leaf_buffer [dict get $leaves $net_name] {
            lassign [$leaf_buffer getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set feed [[$leaf_buffer findITerm A] getNet]
            }
        }
    }

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${inst_name}_$pin_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clknet_macro_${inst_name}_$pin_name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    puts "CTS: $inst_name/$pin_name by [$buffer getName] from [$feed getName]"
}

source $::env(FLOW_SCRIPTS)/cts_leaves.tcl

# ----------------------------------------------------------------------------
# Constraints with the tree built, then repair
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/cts_balance.tcl

# Once more, now that the branches have moved
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_1_cts
source $::env(FLOW_SCRIPTS)/report_timing.tcl
