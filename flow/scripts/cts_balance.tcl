# ============================================================================
# cts_balance.tcl: balance gated clock branches against the register tree
# ============================================================================
# The tree builder clocks the gates from a tree of their own and builds the
# branch behind each gate afterwards, so a branch can arrive well before
# or after the ungated registers (55 ps early to 45 ps late at TT in run
# 008). Such skew costs setup on paths between branches, and hold buffers
# on every scan path that joins them. Each gate whose registers arrive
# early gets delay buffers in front of its clock pin. A gate whose
# registers arrive late takes its clock from one buffer level nearer the
# root, where that brings it closer. Arrivals are the slow corner's, with
# wires estimated from placement.
set block        [ord::get_db_block]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tolerance    8.0
set rounds       8

# The clock gate that a register's clock pin is behind, through clock
# buffers and inverters, or "" for the ungated tree
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The clock-tree buffer that drives a net, or NULL
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A branch is what a clock gate drives, or one macro clock pin behind its
# own buffer (cts_post.tcl). Gates aim at the ungated registers' mean.
# Macros aim earlier by macro_lead: their inputs need 50 ps of hold at
# every corner, which a macro clocked with the registers takes from hold
# buffers (up to 97 ps short at FF on the fault log inputs), while their
# input setup has room and their read paths gain.
set macro_lead 60.0
set gates      [dict create]
set inputs     [dict create]
set aims       [dict create]
set free_pins  {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set buffer [tree_driver [$iterm getNet]]
        if {$buffer ne "NULL" && [string match clkbuf_macro_* [$buffer getName]]} {
            dict lappend gates [$buffer getName] $pin
            dict set inputs [$buffer getName] A
            dict set aims [$buffer getName] [expr {-$macro_lead}]
        }
        continue
    }
    set gate [clock_gate_of $iterm]
    if {$gate eq ""} {
        lappend free_pins $pin
    } else {
        dict lappend gates $gate $pin
        dict set inputs $gate CLK
        dict set aims $gate 0.0
    }
}
set target [mean_arrival $free_pins]
puts [format "CTS: %d ungated clk_core registers, mean arrival %.1f ps" [llength $free_pins] $target]

# How far a branch is from its aim
proc branch_offset {gate gates aims target} {
    return [expr {[mean_arrival [dict get $gates $gate]] - $target - [dict get $aims $gate]}]
}

# ----------------------------------------------------------------------------
# Rounds of delay and lift
# ----------------------------------------------------------------------------
# Each round moves every branch that is off by more than the tolerance,
# then times them all once. A lift that leaves its branch further off than
# before is taken back, and that gate is not lifted again.
set added      0
set lifted     0
set held       [dict create]
for {set round 0} {$round < $rounds} {incr round} {
    set target  [mean_arrival $free_pins]
    set offsets [dict create]
    set lifts   {}
    dict for {gate sinks} $gates {
        set offset [branch_offset $gate $gates $aims $target]
        dict set offsets $gate $offset
        set clock_pin [[$block findInst $gate] findITerm [dict get $inputs $gate]]
        set clock_net [$clock_pin getNet]

        if {$offset < -$tolerance} {
            set buffer [odb::dbInst_create $block $delay_buffer clkdly_${gate}_$added]
            $buffer setLocation {*}[[$block findInst $gate] getLocation]
            $buffer setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block clkdly_${gate}_$added]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $clock_net
            [$buffer findITerm Y] connect $delayed
            $clock_pin disconnect
            $clock_pin connect $delayed
            incr added
        } elseif {$offset > $tolerance && ![dict exists $held $gate]} {
            set driver [tree_driver $clock_net]
            if {$driver eq "NULL" || [string match clkdly_* [$driver getName]]} {
                dict set held $gate 1
                continue
            }
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            lappend lifts [list $gate $clock_net]
        }
    }
    estimate_parasitics -placement

    set undone 0
    foreach lift $lifts {
        lassign $lift gate clock_net
        set offset [branch_offset $gate $gates $aims $target]
        if {abs($offset) < abs([dict get $offsets $gate])} {
            incr lifted
        } else {
            set clock_pin [[$block findInst $gate] findITerm [dict get $inputs $gate]]
            $clock_pin disconnect
            $clock_pin connect $clock_net
            dict set held $gate 1
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }

    set moving 0
    dict for {gate sinks} $gates {
        set offset [branch_offset $gate $gates $aims $target]
        if {$offset < -$tolerance || ($offset > $tolerance && ![dict exists $held $gate])} {
            incr moving
        }
    }
    if {!$moving} {
        break
    }
}

set target [mean_arrival $free_pins]
set worst  0.0
dict for {gate sinks} $gates {
    set offset [branch_offset $gate $gates $aims $target]
    if {abs($offset) > abs($worst)} {
        set worst $offset
    }
}
puts [format "CTS: %d delay buffers before clock gates and macros, %d lifted, worst branch %+.1f ps from its aim" \
    $added $lifted $worst]
