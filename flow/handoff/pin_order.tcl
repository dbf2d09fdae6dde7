# ============================================================================
# pin_order.tcl: pin order file of a routed database
# ============================================================================
# Usage: openroad -exit pin_order.tcl with DB and PINS in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Edge and position along it of each signal pin
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            utl::error FLW 940 "Pin $name is not placed"
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        utl::error FLW 941 "Pin $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]

    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        utl::error FLW 942 "Pin $name touches [llength $edges] die edges, not one"
    }
    set edge [lindex $edges 0]

    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        west  { set x [$die xMin]; set along $y }
        east  { set x [$die xMax]; set along $y }
        south { set y [$die yMin]; set along $x }
        north { set y [$die yMax]; set along $x }
    }
    lappend rows [list $name $edge $along [[$box getTechLayer] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Pins by edge, each edge counted from its south or west end
set out [open $::env(PINS) w]
puts $out "# [file tail $::env(PINS)]: pin order of [$block getName], written by make handoff (flow/handoff/pin_order.tcl)"
puts $out [format "# %-22s %-6s %5s  %-5s %10s %10s" pin edge order layer x_um y_um]
foreach edge {west east south north} {
    set order 0
    foreach row [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]] {
        lassign $row name - - layer x y
        incr order
        puts $out [format "%-24s %-6s %5d  %-5s %10.3f %10.3f" $name $edge $order $layer $x $y]
    }
}
close $out
puts "Pin order of [llength $rows] pins written to $::env(PINS)"
