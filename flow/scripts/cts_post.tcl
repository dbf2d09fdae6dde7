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

# ----------------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------------
# Shift runs both clock pins from the tester's one clock, so the paths
# between the two trees have a hold check there that the functional
# constraints cut by clock. Hold is repaired in shift only where shift has
# endpoints under the margin that the functional constraints leave above
# it, so that a design to which shift adds nothing keeps its functional
# result. OpenSTA adds each SDC to the constraints that it holds, so the
# functional clock-to-clock exceptions are taken off before the shift SDC
# is read; its own exceptions, by pin, lie inside those.
#
# This comes ahead of the functional repair: read again after it, the
# functional SDC would count its port budgets from a register nearer the
# repaired tree's mean, and the routing stages would get other budgets.
proc hold_endpoints {margin} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        dict set names [get_full_name [get_property $path_end endpoint]] 1
    }
    return $names
}

set functional_ends [hold_endpoints $::env(HOLD_SLACK_MARGIN)]

unset_path_exceptions -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_reg]
read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] ptw_top_shift.sdc]

set shift_ends {}
foreach name [dict keys [hold_endpoints $::env(HOLD_SLACK_MARGIN)]] {
    if {![dict exists $functional_ends $name]} {
        lappend shift_ends $name
    }
}
puts "CTS: [llength $shift_ends] hold endpoints under $::env(HOLD_SLACK_MARGIN) ps in shift alone: [lrange $shift_ends 0 19]"
report_checks -path_delay min -through [get_pins scan_lockup_0/Q]
if {[llength $shift_ends]} {
    repair_timing_helper -hold
}

read_sdc $::env(FLOW_SDC_FILE)

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_1_cts
source $::env(FLOW_SCRIPTS)/report_timing.tcl
