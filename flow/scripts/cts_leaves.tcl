# ============================================================================
# cts_leaves.tcl: leaf clock buffers near their registers
# ============================================================================
# The tree builder clusters the sinks behind a clock gate by buffer load
# and places their leaf buffer at a branch point of its own tree, so a gate
# whose registers are spread over the die got leaf buffers up to 70 um
# from their registers, with up to 190 ps of slew at TT against the
# specification's 60 ps (run 008, walk slot load registers). Such a leaf
# buffer is moved to the centre of its registers, and a leaf whose
# registers themselves spread too wide keeps its buffer, which then drives
# one new buffer for each square of registers.
set block         [ord::get_db_block]
set leaf_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set square        [expr {20 * [$block getDbUnitsPerMicron]}]
set widest        [expr {25 * [$block getDbUnitsPerMicron]}]
set farthest      [expr {8 * [$block getDbUnitsPerMicron]}]
set moved_buffers 0
set split_nets    0
set added_buffers 0

set leaf_nets {}
# A leaf net: a buffer driving register clock pins, and perhaps the
# builder's dummy loads (clkload*), which stay beside the buffer. The
# builder marks only some of its nets as clock nets, so the pins decide.
foreach net [$block getNets] {
    set driver  "NULL"
    set sinks   {}
    set dummies {}
    set others  0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock] &&
                  ![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } else {
            incr others
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] &&
        ([llength $sinks] > 1 || ([llength $sinks] && $others))} {
        lappend leaf_nets [list $net $sinks $driver $dummies $others]
    }
}

foreach leaf $leaf_nets {
    lassign $leaf net sinks driver dummies others
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    if {!$others && abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > $farthest} {
        foreach cell [concat $driver $dummies] {
            $cell setLocation $centre_x $centre_y
        }
        incr moved_buffers
    }

    # A net that also feeds the next level of the tree keeps its buffer
    # where it is, so its registers are measured from there
    set span_xs $xs
    set span_ys $ys
    if {$others} {
        lappend span_xs $driver_x
        lappend span_ys $driver_y
    }
    set span [expr {max([tcl::mathfunc::max {*}$span_xs] - [tcl::mathfunc::min {*}$span_xs],
                        [tcl::mathfunc::max {*}$span_ys] - [tcl::mathfunc::min {*}$span_ys])}]
    if {$span <= $widest} {
        continue
    }

    set squares [dict create]
    foreach iterm $sinks x $xs y $ys {
        dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] [list $iterm $x $y]
    }
    if {[dict size $squares] < 2 && !$others} {
        continue
    }

    incr split_nets
    set part 0
    dict for {key members} $squares {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set name   [$net getName]_split$part
        set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_$name]
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block $name]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        incr part
        incr added_buffers
    }
}
puts "CTS: $moved_buffers leaf buffers moved to their registers"
puts "CTS: $split_nets leaf nets wider than [expr {$widest / [$block getDbUnitsPerMicron]}] um split by $added_buffers buffers"
