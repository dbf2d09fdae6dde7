# ============================================================================
# macro_place.tcl: SRAM macros placed along the data flow
# ============================================================================
source $::env(FLOW_SCRIPTS)/find_macro.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::core_left   [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width    [expr {[$core dx] / double($dbu)}]
set core_height   [expr {[$core dy] / double($dbu)}]

# Lower-left corner in core coordinates, snapped up to 2.16 um in y (rows and
# the M4 pin tracks both repeat there) and to the site width in x
proc put_macro {path x y orientation} {
    set inst [find_macro $path]
    set x [expr {$::core_left + round($x / 0.054) * 0.054}]
    set y [expr {ceil(($::core_bottom + $y) / 2.16) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

# The top edge of a placed macro in core coordinates
proc macro_top {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[$inst getBBox] yMax] / double($dbu) - $::core_bottom}]
}

set ram_width      16.72
set ram_height     21.6
set regfile_width  8.36
set regfile_height 33.6

# ----------------------------------------------------------------------------
# Walk caches
# ----------------------------------------------------------------------------
# Each cache is a tag column and a data column whose pins face a 19.28 um
# channel that holds its compare and way select. Tags are mirrored (pins
# east), data are unmirrored (pins west); way w sits in row w of both. The
# stage-2 columns straddle the west-east centre line, stage 1 lies west
# of them, and the south band below both is the walker's.
# Ways of a column stand one M4 pin period (2.16 um) apart. Stacked edge
# to edge, the bottom read-data pin of each upper way was only reachable
# beside the obstruction of the way below, and the router left a spacing
# fault at every joint.
set scale       [expr {$core_width / 236.0}]
set channel     19.28
set column_gap  2.28
set way_gap     2.16
set cache_y     [expr {$core_height - 4 * $ram_height - 3 * $way_gap - 3.6}]

set s1_tag_x    [expr {50.0 * $scale}]
set s1_data_x   [expr {$s1_tag_x + $ram_width + $channel}]
set s2_tag_x    [expr {$s1_data_x + $ram_width + $column_gap}]
set s2_data_x   [expr {$s2_tag_x + $ram_width + $channel}]

set y $cache_y
for {set way 0} {$way < 4} {incr way} {
    set tag [put_macro u_s1_cache/u_tag$way $s1_tag_x $y MY]
    put_macro u_s1_cache/u_data$way $s1_data_x $y R0
    put_macro u_s2_cache/u_tag$way  $s2_tag_x  $y MY
    put_macro u_s2_cache/u_data$way $s2_data_x $y R0
    set y [expr {[macro_top $tag] + $way_gap}]
}

# ----------------------------------------------------------------------------
# Parking buffer
# ----------------------------------------------------------------------------
# Request words west (mirrored), result words east, bank 1 above bank 0
set park_x      [expr {168.0 * $scale}]
set park_y      [expr {$cache_y + 12.0}]
set park_east_x [expr {$park_x + $regfile_width + 19.64}]


set bank0       [put_macro u_park/u_req_bank0 $park_x $park_y MY]
put_macro u_park/u_rsp_bank0 $park_east_x $park_y R0
set park_top_y  [macro_top $bank0]
put_macro u_park/u_req_bank1 $park_x      $park_top_y MY
put_macro u_park/u_rsp_bank1 $park_east_x $park_top_y R0

# ----------------------------------------------------------------------------
# Syndrome log
# ----------------------------------------------------------------------------
# North-west corner, pins facing each other across what is left west of
# the stage-1 tag column. The halos of the east log macro and the tag
# column overlap by 0.2 um: a sliver of rows between them would reach no
# strap of the grid.
set log_y       [expr {$core_height - $ram_height - 2.16}]
set log_channel [expr {$s1_tag_x - 2 * $ram_width - 2 * $::env(MACRO_ROWS_HALO_X) + 0.2}]
put_macro u_fault/u_log_lo 0.0                                $log_y MY
put_macro u_fault/u_log_hi [expr {$ram_width + $log_channel}] $log_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo keeps cells off every macro edge. The stage-2 channel is not
# given a partial blockage for its 60% density target: the detailed placer
# takes one as a full blockage and cannot legalize the compare logic.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo $halo $halo $halo 0
    }
}
