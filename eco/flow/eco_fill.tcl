# ============================================================================
# eco_fill.tcl: fill cells around the margin round
# ============================================================================
# The margin round (eco_margin.tcl) removes every fill cell, as the frozen
# round's script does, and places its new cells on the free sites. The
# sign-off's [frozen] check counts a fill cell of the start database that
# is gone or renamed as a removed cell, so the fill comes back under its
# own names wherever no new cell lies, as eco_edit.tcl puts it back after
# the splice.
#
# ECO_FILL_MODE = dump: read ECO_DB, write ECO_FILL_LIST (one line a cell:
#   name, master, x, y, orientation, and 'fill' for a fill cell).
# ECO_FILL_MODE = restore: read ECO_DB (the margin round's routed
#   database), put back each listed fill cell that no new cell overlaps,
#   fill the rest of its span from the fill cells of its own threshold
#   voltage, widest first, give the cells that the round locked their
#   PLACED status back (ECO_FILL_LOCKED), and write ECO_FILL_OUTPUT.
read_db $::env(ECO_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

if {$::env(ECO_FILL_MODE) eq "dump"} {
    set stream [open $::env(ECO_FILL_LIST) w]
    set fill 0
    foreach inst [$block getInsts] {
        set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "cell"}]
        puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $kind]
        if {$kind eq "fill"} {
            incr fill
        }
    }
    close $stream
    if {$fill == 0} {
        utl::error FLW 973 "ECO fill: the database holds no fill cell"
    }
    puts "ECO fill: [llength [$block getInsts]] cells listed, $fill of them fill"
    exit
}

# ----------------------------------------------------------------------------
# Restore
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_FILL_LIST)]
set listed  [dict create]
set fillers {}
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name master x y orient kind
    if {$kind eq "fill"} {
        lappend fillers [list $name $master $x $y $orient]
    } else {
        dict set listed $name 1
    }
}
close $stream

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        utl::error FLW 974 "ECO fill: the routed database still holds the fill cell [$inst getName]"
    }
}

# Spans of the new cells, by row
set covered [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $listed [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    incr new_cells
}

set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

set restored 0
set added    0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right  [expr {$x + [$master getWidth]}]
    set spans  {}
    if {[dict exists $covered $y]} {
        foreach span [lsort -integer -index 0 [dict get $covered $y]] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                lappend spans $span
            }
        }
    }
    if {![llength $spans]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }

    set flavor [regsub {^.*_ASAP7_75t_} $master_name {}]
    set gaps   {}
    set start  $x
    foreach span $spans {
        if {[lindex $span 0] > $start} {
            lappend gaps [list $start [lindex $span 0]]
        }
        set start [expr {max($start, [lindex $span 1])}]
    }
    if {$start < $right} {
        lappend gaps [list $start $right]
    }
    foreach gap $gaps {
        lassign $gap left end
        foreach entry $fill_masters {
            lassign $entry width fill
            if {![string match *_$flavor [$fill getName]]} {
                continue
            }
            while {$left + $width <= $end} {
                set inst [odb::dbInst_create $block $fill ECO_MARGIN_FILLER_$added]
                $inst setOrient $orient
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
                incr added
                set left [expr {$left + $width}]
            }
        }
        if {$left < $end} {
            utl::error FLW 975 "ECO fill: a gap of [expr {$end - $left}] dbu beside the new cells at y $y cannot be filled"
        }
    }
}

set unlocked 0
if {[file exists $::env(ECO_FILL_LOCKED)]} {
    set stream [open $::env(ECO_FILL_LOCKED)]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 976 "ECO fill: the locked cell $name is not in the database"
        }
        $inst setPlacementStatus PLACED
        incr unlocked
    }
    close $stream
}

global_connect
check_placement -verbose
puts "ECO fill: $new_cells cells not in the list, [llength $fillers] fill cells listed, $restored put back, $added added beside the new cells, $unlocked cells unlocked"
set stream [open [file join $::env(REPORTS_DIR) eco_margin.rpt] a]
puts $stream "ECO fill: $new_cells new cells, [llength $fillers] fill cells listed, $restored put back, $added added beside the new cells"
close $stream
write_db $::env(ECO_FILL_OUTPUT)
