# ============================================================================
# dump_boxes.tcl: instance boxes by unit for the layout picture
# ============================================================================
# Usage: openroad -exit dump_boxes.tcl with DB and BOXES in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Unit is the first level of the instance name, macros and spares apart
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name /] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match spare_* $name]} {
        set unit spare
    } elseif {[llength [split $name /]] == 1} {
        set unit top
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
