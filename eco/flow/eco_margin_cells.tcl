# ============================================================================
# eco_margin_cells.tcl: outlines of the cells that the margin round added
# ============================================================================
# Inputs: ECO_DB (final ECO database), ECO_FILL_LIST (eco_fill.tcl's list
# of the cells before the round), ECO_MARGIN_OUTLINES (file written: name
# and outline in um, one line a cell, as eco_picture.py reads them).
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stream [open $::env(ECO_FILL_LIST)]
set listed [dict create]
foreach line [split [string trim [read $stream]] \n] {
    dict set listed [lindex $line 0] 1
}
close $stream

set stream [open $::env(ECO_MARGIN_OUTLINES) w]
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $listed [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
                      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $stream
if {$count == 0} {
    utl::error FLW 977 "ECO margin cells: no cell of the margin round found"
}
puts "ECO margin cells: $count"
