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
# Each macro clock pin joins the leaf net, among those built from its
# original net that clock registers rather than clock gates, whose buffer
# is nearest, so that the macro is clocked with the registers around it.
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
    dict lappend leaves [[tree_source $net] getName] [list $net [$driver getLocation]]
}

foreach detached $::detached_macro_clocks {
    lassign $detached inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [[$iterm getInst] getLocation] x y
    set chosen [$block findNet $net_name]
    set best   ""
    if {[dict exists $leaves $net_name]} {
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf net location
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best   $distance
                set chosen $net
            }
        }
    }
    $iterm connect $chosen
    puts "CTS: $inst_name/$pin_name on [$chosen getName]"
}

# ----------------------------------------------------------------------------
# Constraints with the tree built, then repair
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_1_cts
source $::env(FLOW_SCRIPTS)/report_timing.tcl
