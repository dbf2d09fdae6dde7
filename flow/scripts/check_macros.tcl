# ============================================================================
# check_macros.tcl: stop on a misplaced or overlapping macro
# ============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "Macro $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Macro $name lies outside the core"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "Macro $name is off the manufacturing grid"
        incr faults
    }
    if {[$inst getHalo] eq "NULL"} {
        puts "Macro $name has no halo"
        incr faults
    }
}

# Halos may touch, macros may not
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr faults
        }
    }
}

if {$faults} {
    utl::error FLW 911 "$faults macro placement faults"
}
puts "Macros: [llength $macros] placed, fixed, inside the core, on grid, without overlap"
