#!/bin/sh
# ============================================================================
# spare_check.tcl: spare cell islands of a built database
# ============================================================================
# Usage: checks/spare_check.tcl DB
# \
exec env SPARE_CHECK_INPUT="$1" SPARE_MIX="$(dirname "$0")/../flow/scripts/spare_mix.tcl" openroad -no_init -no_splash -exit -threads 4 "$0"

set reach_um 30.0
set input    $::env(SPARE_CHECK_INPUT)
if {![file exists $input] || ![file exists $::env(SPARE_MIX)]} {
    puts "SPARE FAIL (input): no database '$input' or island mix '$::env(SPARE_MIX)'"
    exit 1
}
source $::env(SPARE_MIX)
read_db $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::failures [dict create]
proc fail {category detail} {
    dict lappend ::failures $category $detail
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The port that a net is fed from through buffers and inverters, or ""
proc port_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Sinks of a net behind any buffers, as pins or ports
proc sinks_behind {net} {
    set sinks   {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending at]
        foreach bterm [$at getBTerms] {
            lappend sinks [$bterm getName]
        }
        foreach iterm [$at getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set drivers 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {![is_tie [$other getInst]]} {
                return 0
            }
            incr drivers
        }
    }
    return [expr {$drivers == 1 && ![llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------------------
# Spares by island
# ----------------------------------------------------------------------------
set islands [dict create]
set kinds   [dict create gate 0 delay 0 core_flop 0 reg_flop 0 tie 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(\d+)_(gate|delay|core_flop|reg_flop|tie)_(\d+)$} $name -> island kind number]} {
        fail naming "$name is no spare cell name"
        continue
    }
    dict set islands $island $kind [scan $number %d] $inst
    dict incr kinds $kind
}
if {![dict size $islands]} {
    puts "SPARE FAIL (contents): no spare cells in $input"
    exit 1
}

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------
# Gates and delay cells are held, so each keeps the master of the mix.
# Flops may be resized by the flow.
proc expand {mix} {
    set masters {}
    foreach {master copies} $mix {
        lappend masters {*}[lrepeat $copies $master]
    }
    return $masters
}
set reg_islands 0
dict for {island members} $islands {
    foreach kind {gate delay} mix [list $::spare_gates $::spare_delays] {
        set expected [expand $mix]
        set found    [expr {[dict exists $members $kind] ? [dict get $members $kind] : {}}]
        for {set number 0} {$number < [llength $expected]} {incr number} {
            if {![dict exists $found $number]} {
                fail contents "island $island has no $kind $number ([lindex $expected $number])"
            } elseif {[[[dict get $found $number] getMaster] getName] ne [lindex $expected $number]} {
                fail contents "island $island $kind $number is [[[dict get $found $number] getMaster] getName], not [lindex $expected $number]"
            }
        }
        if {[dict size $found] > [llength $expected]} {
            fail contents "island $island has [dict size $found] ${kind}s, not [llength $expected]"
        }
    }
    set core_flops [expr {[dict exists $members core_flop] ? [dict size [dict get $members core_flop]] : 0}]
    set reg_flops  [expr {[dict exists $members reg_flop] ? [dict size [dict get $members reg_flop]] : 0}]
    if {$core_flops != $::spare_core_flops} {
        fail contents "island $island has $core_flops clk_core flops, not $::spare_core_flops"
    }
    if {$reg_flops} {
        incr reg_islands
        if {$reg_flops != $::spare_reg_flops} {
            fail contents "island $island has $reg_flops clk_reg flops, not $::spare_reg_flops"
        }
    }
    if {![dict exists $members tie]} {
        fail contents "island $island has no tie cell"
    }
}
if {$reg_islands != $::spare_reg_islands} {
    fail contents "$reg_islands islands hold clk_reg flops, not $::spare_reg_islands"
}

# ----------------------------------------------------------------------------
# Gates, delay cells and tie cells
# ----------------------------------------------------------------------------
dict for {island members} $islands {
    foreach kind {gate delay tie} {
        if {![dict exists $members $kind]} {
            continue
        }
        dict for {number inst} [dict get $members $kind] {
            set name [$inst getName]
            if {![$inst isDoNotTouch]} {
                fail dont_touch "$name is not dont_touch"
            }
            if {$kind eq "tie"} {
                continue
            }
            foreach iterm [signal_pins $inst in] {
                if {![tied $iterm]} {
                    fail "gate inputs" "$name/[[$iterm getMTerm] getName] is not held by a tie cell"
                }
            }
            foreach iterm [signal_pins $inst out] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "gate outputs" "$name/[[$iterm getMTerm] getName] drives [$net getName]"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every chain is followed from its scan input, through buffers and lockup
# latches, to note each flop's chain and place.
proc next_stop {net} {
    foreach sink [sinks_behind $net] {
        if {[string match scan_out* $sink]} {
            return [list port $sink]
        }
        if {[string match *dbITerm* $sink]} {
            set inst [$sink getInst]
            set pin  [[$sink getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
                return [list flop $inst]
            }
            if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
                return [next_stop [[$inst findITerm Q] getNet]]
            }
        }
    }
    return [list open ""]
}

set chained [dict create]
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set place 0
    while {$net ne "NULL" && $place < 100000} {
        lassign [next_stop $net] kind what
        if {$kind ne "flop"} {
            break
        }
        incr place
        dict set chained [$what getName] [list $chain $place]
        set net [[$what findITerm QN] getNet]
    }
    lappend lengths $place
}

dict for {island members} $islands {
    foreach kind {core_flop reg_flop} root {clk_core clk_reg} {
        if {![dict exists $members $kind]} {
            continue
        }
        dict for {number inst} [dict get $members $kind] {
            set name [$inst getName]
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                fail contents "$name is [[$inst getMaster] getName], no scan flop"
                continue
            }
            if {![tied [$inst findITerm D]]} {
                fail "register D" "$name/D is not held by a tie cell"
            }
            set clock [port_behind [[$inst findITerm CLK] getNet]]
            if {$clock ne $root} {
                fail "register clock" "$name is clocked from '$clock', not from a $root leaf"
            }
            if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
                fail "register clock" "$name/SE is not on the scan_en tree"
            }
            if {![dict exists $chained $name]} {
                fail "register output" "$name is on no scan chain"
                continue
            }
            set net   [[$inst findITerm QN] getNet]
            set sinks [sinks_behind $net]
            set chain_sinks 0
            foreach sink $sinks {
                if {[string match scan_out* $sink]} {
                    incr chain_sinks
                } elseif {[string match *dbITerm* $sink]} {
                    set pin    [[$sink getMTerm] getName]
                    set master [[[$sink getInst] getMaster] getName]
                    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                        incr chain_sinks
                    }
                }
            }
            if {[llength $sinks] != 1 || $chain_sinks != 1} {
                fail "register output" "$name/QN drives [llength $sinks] sinks, not only its chain successor"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Island distance
# ----------------------------------------------------------------------------
set centres {}
dict for {island members} $islands {
    set xs {}
    set ys {}
    dict for {kind cells} $members {
        dict for {number inst} $cells {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    lappend centres [list $island [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# A database before legalization can still hold cells over a macro or
# its halo, which are not counted. A legal one has none.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

proc on_rows {x y} {
    set row_y [expr {$::core_bottom + int(($y - $::core_bottom) / $::row_height) * $::row_height}]
    if {[dict exists $::rows $row_y]} {
        foreach segment [dict get $::rows $row_y] {
            if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
                return 1
            }
        }
    }
    return 0
}

set reach    [expr {$reach_um * $dbu}]
set farthest 0.0
set farthest_at "no cell"
set cells    0
set off_rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {![on_rows $x $y]} {
        incr off_rows
        continue
    }
    incr cells
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
    }
    if {$nearest > $farthest} {
        set farthest    $nearest
        set farthest_at [format "%s at (%.1f %.1f) um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    if {$nearest > $reach} {
        fail "island distance" [format "%s is %.1f um from the nearest island" [$inst getName] [expr {$nearest / $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "Spare islands: %d, with %d gates, %d delay cells, %d clk_core flops, %d clk_reg flops, %d tie cells" \
          [dict size $islands] [dict get $kinds gate] [dict get $kinds delay] [dict get $kinds core_flop] \
          [dict get $kinds reg_flop] [dict get $kinds tie]]
puts "Scan chain lengths: $lengths"
puts [format "Farthest of %d placed cells from an island centre: %.1f um (%s), limit %.0f um; %d cells off the rows not counted" \
          $cells [expr {$farthest / $dbu}] $farthest_at $reach_um $off_rows]

if {[dict size $::failures]} {
    dict for {category details} $::failures {
        foreach detail [lrange $details 0 9] {
            puts "SPARE FAIL ($category): $detail"
        }
        if {[llength $details] > 10} {
            puts "SPARE FAIL ($category): [expr {[llength $details] - 10}] more"
        }
    }
    exit 1
}
puts "SPARE PASS: every island complete, its gates tied, open and held, its flops on the chains, every cell within $reach_um um"
