# ============================================================================
# spare_cells.tcl: spare cell islands for metal-only fixes
# ============================================================================
source $::env(FLOW_SCRIPTS)/spare_mix.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Units where a logic fix is most likely: the bypass path with the
# stage-2 channel, the walker band, replay and egress beside the parking
# macros, and the register bridge with the contexts. Their cells must have
# an island within the near reach, all other cells within the far reach.
# Both stay below the 30 um of the specification, so that legalisation
# and the cells that later stages add do not carry a cell out of reach.
set near_units {u_ingress u_lookup u_s2_cache u_egress u_walker u_replay u_reg_bridge u_context}
set near_reach [expr {20 * $dbu}]
set far_reach  [expr {27 * $dbu}]

# Island outline, and the clearances that keep it off the macros' pin
# edges and the ports' pin access. The procedures below share these.
set island_width  [expr {80 * $site_width}]
set island_rows   5
set island_height [expr {$island_rows * $row_height}]
set pin_access    [expr {round(4.32 * $dbu)}]
set port_access   [expr {round(6.0 * $dbu)}]
set ::spare_dbu           $dbu
set ::spare_core          $core
set ::spare_site_width    $site_width
set ::spare_row_height    $row_height
set ::spare_island_width  $island_width
set ::spare_island_height $island_height
set ::spare_island_gap    [expr {8 * $dbu}]

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Row segments by their lower edge
set ::spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Global placement still leaves some cells over the macros and their
# halos, which legalisation moves out to the nearest rows. Only cells on
# rows are counted.
proc on_rows {x y} {
    set row_y [expr {[$::spare_core yMin] + (($y - [$::spare_core yMin]) / $::spare_row_height) * $::spare_row_height}]
    if {![dict exists $::spare_rows $row_y]} {
        return 0
    }
    foreach segment [dict get $::spare_rows $row_y] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return $area
}
set area_before [cell_area]
set cells_before 0

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
set xs      {}
set ys      {}
set reaches {}
set bridge_x 0.0
set bridge_y 0.0
set bridge_cells 0
set ::spare_bin [expr {4 * $row_height}]
array set ::spare_density {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [physical_only $master]} {
        continue
    }
    incr cells_before
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set unit [lindex [split [$inst getName] /] 0]
    if {![on_rows $x $y]} {
        continue
    }
    lappend xs $x
    lappend ys $y
    lappend reaches [expr {$unit in $near_units ? $near_reach : $far_reach}]
    if {$unit eq "u_reg_bridge"} {
        set bridge_x [expr {$bridge_x + $x}]
        set bridge_y [expr {$bridge_y + $y}]
        incr bridge_cells
    }
    set key [expr {($x - [$core xMin]) / $::spare_bin}],[expr {($y - [$core yMin]) / $::spare_bin}]
    if {![info exists ::spare_density($key)]} {
        set ::spare_density($key) 0.0
    }
    set ::spare_density($key) [expr {$::spare_density($key) + [$master getWidth] * double([$master getHeight])}]
}
if {!$bridge_cells} {
    utl::error FLW 980 "Spare cells: no placed cell of u_reg_bridge"
}

# Later stages add cells (tree, hold and port buffers) wherever a row
# has room, so the rows are sampled too, every 2.7 um along, every fourth
# row and the top row, and each sample is held to a reach of its own. A
# clk_reg tree buffer in the single row above the cache columns came
# within 0.4 um of the limit when only the placed cells were counted.
set cell_count [llength $xs]
set row_reach  [expr {25 * $dbu}]
set step       [expr {50 * $site_width}]
set top_row    [tcl::mathfunc::max {*}[dict keys $::spare_rows]]
dict for {row_y segments} $::spare_rows {
    if {($row_y - [$core yMin]) % (4 * $row_height) && $row_y != $top_row} {
        continue
    }
    foreach segment $segments {
        for {set x [expr {[lindex $segment 0] + $step / 2}]} {$x < [lindex $segment 1]} {incr x $step} {
            lappend xs $x
            lappend ys [expr {$row_y + $row_height / 2}]
            lappend reaches $row_reach
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro's halo, widened on the edge that carries its pins. The pin
# edge is the one nearest to the centre of the macro's signal pins.
set ::spare_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? round(2.16 * $dbu) : [$halo xMin]}]
    set pins_x 0.0
    set pins_y 0.0
    set pins   0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set pin_box [$iterm getBBox]
            set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set pins_y [expr {$pins_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
    }
    set west  [expr {[$box xMin] - $grow}]
    set south [expr {[$box yMin] - $grow}]
    set east  [expr {[$box xMax] + $grow}]
    set north [expr {[$box yMax] + $grow}]
    if {$pins} {
        set pins_x [expr {$pins_x / $pins}]
        set pins_y [expr {$pins_y / $pins}]
        set edges [list [list west [expr {$pins_x - [$box xMin]}]] [list east [expr {[$box xMax] - $pins_x}]] \
                       [list south [expr {$pins_y - [$box yMin]}]] [list north [expr {[$box yMax] - $pins_y}]]]
        switch [lindex [lsort -real -index 1 $edges] 0 0] {
            west  { set west  [expr {$west - $pin_access}] }
            east  { set east  [expr {$east + $pin_access}] }
            south { set south [expr {$south - $pin_access}] }
            north { set north [expr {$north + $pin_access}] }
        }
    }
    lappend ::spare_keepouts [list $west $south $east $north]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend ::spare_keepouts [list [expr {[$box xMin] - $port_access}] [expr {[$box yMin] - $port_access}] \
                                  [expr {[$box xMax] + $port_access}] [expr {[$box yMax] + $port_access}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------------
# A site is the lower-left corner of an island. It must lie on rows for
# the whole outline, clear of every keep-out and of the other islands.
# Among the free sites near a target the least crowded one is taken, so
# that legalisation moves few cells.
set ::spare_islands {}

proc site_free {x y nearby} {
    set width  $::spare_island_width
    set height $::spare_island_height
    for {set row_y $y} {$row_y < $y + $height} {incr row_y $::spare_row_height} {
        if {![dict exists $::spare_rows $row_y]} {
            return 0
        }
        set covered 0
        foreach segment [dict get $::spare_rows $row_y] {
            if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x + $width} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    foreach box $nearby {
        lassign $box west south east north
        if {$x < $east && $x + $width > $west && $y < $north && $y + $height > $south} {
            return 0
        }
    }
    foreach island $::spare_islands {
        lassign $island island_x island_y
        if {abs($island_x - $x) < $::spare_island_gap && abs($island_y - $y) < $::spare_island_gap} {
            return 0
        }
    }
    return 1
}

proc site_density {x y} {
    set core  $::spare_core
    set first_i [expr {($x - [$core xMin]) / $::spare_bin - 1}]
    set first_j [expr {($y - [$core yMin]) / $::spare_bin - 1}]
    set last_i  [expr {($x + $::spare_island_width - [$core xMin]) / $::spare_bin + 1}]
    set last_j  [expr {($y + $::spare_island_height - [$core yMin]) / $::spare_bin + 1}]
    set area 0.0
    for {set i $first_i} {$i <= $last_i} {incr i} {
        for {set j $first_j} {$j <= $last_j} {incr j} {
            if {[info exists ::spare_density($i,$j)]} {
                set area [expr {$area + $::spare_density($i,$j)}]
            }
        }
    }
    return [expr {$area / (($last_i - $first_i + 1) * ($last_j - $first_j + 1) * double($::spare_bin) * $::spare_bin)}]
}

# The least crowded free site whose centre lies within a growing distance
# of a target point, or with crowding 0 the nearest one
proc best_site {target_x target_y {crowding 1.0}} {
    set core $::spare_core
    set left [expr {$target_x - $::spare_island_width / 2}]
    set low  [expr {$target_y - $::spare_island_height / 2}]
    foreach search {4 8 16 24 32} {
        set search [expr {$search * $::spare_dbu}]
        set nearby {}
        foreach box $::spare_keepouts {
            lassign $box west south east north
            if {$east > $left - $search && $west < $left + $search + $::spare_island_width &&
                $north > $low - $search && $south < $low + $search + $::spare_island_height} {
                lappend nearby $box
            }
        }
        set step_x [expr {10 * $::spare_site_width}]
        set step_y $::spare_row_height
        set best ""
        for {set x [expr {$left - $search}]} {$x <= $left + $search} {incr x $step_x} {
            set site_x [expr {[$core xMin] + (($x - [$core xMin]) / $::spare_site_width) * $::spare_site_width}]
            for {set y [expr {$low - $search}]} {$y <= $low + $search} {incr y $step_y} {
                set site_y [expr {[$core yMin] + (($y - [$core yMin]) / $::spare_row_height) * $::spare_row_height}]
                if {![site_free $site_x $site_y $nearby]} {
                    continue
                }
                set centre_x [expr {$site_x + $::spare_island_width / 2}]
                set centre_y [expr {$site_y + $::spare_island_height / 2}]
                set distance [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
                set score    [expr {$crowding * [site_density $site_x $site_y] + 0.1 * $distance / $search}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $site_x $site_y]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Islands by farthest cell
# ----------------------------------------------------------------------------
# Each round takes the cell that lies farthest beyond its reach from every
# island, and puts an island near the middle of the uncovered cells
# within that reach, so that islands follow where the cells were placed.
set count     [llength $xs]
set distances [lrepeat $count 1e12]
set skipped   0
for {set round 0} {$round < 400} {incr round} {
    set worst  0.0
    set farthest -1
    for {set index 0} {$index < $count} {incr index} {
        set excess [expr {[lindex $distances $index] - [lindex $reaches $index]}]
        if {$excess > $worst} {
            set worst    $excess
            set farthest $index
        }
    }
    if {$farthest < 0} {
        break
    }

    set from_x [lindex $xs $farthest]
    set from_y [lindex $ys $farthest]
    set reach  [lindex $reaches $farthest]
    set sum_x  0.0
    set sum_y  0.0
    set near   0
    foreach x $xs y $ys distance $distances cell_reach $reaches {
        if {$distance > $cell_reach && abs($x - $from_x) <= $reach && abs($y - $from_y) <= $reach &&
            hypot($x - $from_x, $y - $from_y) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr near
        }
    }
    set site [best_site [expr {round($sum_x / $near)}] [expr {round($sum_y / $near)}]]

    # Where the middle has no free site in reach (a strip of rows between
    # macros and the pins), the free site nearest to the cell is taken, if
    # it brings an island closer
    if {$site eq "" || hypot([lindex $site 0] + $island_width / 2 - $from_x,
                             [lindex $site 1] + $island_height / 2 - $from_y) > $reach} {
        set site [best_site $from_x $from_y 0.0]
        if {$site eq "" || hypot([lindex $site 0] + $island_width / 2 - $from_x,
                                 [lindex $site 1] + $island_height / 2 - $from_y) > [lindex $distances $farthest] - 2 * $dbu} {
            lset distances $farthest -1e12
            incr skipped
            continue
        }
    }
    lassign $site site_x site_y
    lappend ::spare_islands [list $site_x $site_y]

    set centre_x [expr {$site_x + $island_width / 2}]
    set centre_y [expr {$site_y + $island_height / 2}]
    set updated {}
    foreach x $xs y $ys distance $distances {
        lappend updated [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set distances $updated
    if {[lindex $distances $farthest] > $reach} {
        lset distances $farthest -1e12
        incr skipped
    }
}

# Islands are numbered from west to east in columns of 20 um, south first
set islands [lsort -integer -index 1 $::spare_islands]
set islands [lsort -integer -index 0 [lmap island $islands {
    list [expr {[lindex $island 0] / (20 * $dbu)}] {*}$island
}]]
set islands [lmap island $islands {lrange $island 1 2}]

# The islands nearest to the register bridge also hold clk_reg flops
set bridge_x [expr {$bridge_x / $bridge_cells}]
set bridge_y [expr {$bridge_y / $bridge_cells}]
set ranked {}
set index 0
foreach island $islands {
    lassign $island x y
    lappend ranked [list [expr {hypot($x + $island_width / 2 - $bridge_x, $y + $island_height / 2 - $bridge_y)}] $index]
    incr index
}
set reg_islands [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::spare_reg_islands - 1}]] {lindex $entry 1}]

# ----------------------------------------------------------------------------
# Nets that the spare flops join
# ----------------------------------------------------------------------------
# Flops take the clock ports' own nets, which the tree builder turns into
# leaves, and the scan enable net that feeds the most scan flops.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            dict incr enable_nets [$net getName]
        }
    }
}
if {![dict size $enable_nets]} {
    utl::error FLW 981 "Spare cells: no scan flop with a scan enable"
}
set scan_enable [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $enable_nets] 0]]
set core_clock  [[$block findBTerm clk_core] getNet]
set reg_clock   [[$block findBTerm clk_reg] getNet]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 982 "Spare cells: no master $master_name"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

set kinds [dict create gate 0 delay 0 flop 0 tie 0]
set island_index 0
foreach island $islands {
    lassign $island site_x site_y
    set prefix [format spare_%02d $island_index]
    set members {}
    set tied    {}

    set number 0
    foreach {master_name copies} $::spare_gates {
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [new_cell $master_name [format %s_gate_%02d $prefix $number]]
            lappend tied {*}[signal_inputs $inst]
            lappend members $inst
            incr number
            dict incr kinds gate
        }
    }
    set number 0
    foreach {master_name copies} $::spare_delays {
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [new_cell $master_name ${prefix}_delay_$number]
            lappend tied {*}[signal_inputs $inst]
            lappend members $inst
            incr number
            dict incr kinds delay
        }
    }

    # Flops are left free, since the tree builder stops on a dont_touch
    # flop (ODB-0370). SI and QN are left for the scan stitch.
    set flops {}
    for {set copy 0} {$copy < $::spare_core_flops} {incr copy} {
        lappend flops [list ${prefix}_core_flop_$copy $core_clock]
    }
    if {$island_index in $reg_islands} {
        for {set copy 0} {$copy < $::spare_reg_flops} {incr copy} {
            lappend flops [list ${prefix}_reg_flop_$copy $reg_clock]
        }
    }
    foreach flop $flops {
        lassign $flop name clock
        set inst [new_cell $::spare_flop_master $name]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        lappend tied [$inst findITerm D]
        lappend members $inst
        dict incr kinds flop
    }

    # Tie cells, each holding up to spare_tie_fanout inputs
    set number 0
    for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_fanout} {
        set tie [new_cell $::spare_tie_master ${prefix}_tie_$number]
        set net [odb::dbNet_create $block ${prefix}_low_$number]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $tied $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        incr number
        dict incr kinds tie
    }

    # Gates, delay cells and ties are held once connected, supply pins
    # included: the database refuses to connect a held cell (ODB-0369), and
    # the later stages' global_connect passes over it
    global_connect
    foreach inst $members {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    for {set tie 0} {$tie < $number} {incr tie} {
        [$block findNet ${prefix}_low_$tie] setDoNotTouch 1
    }

    # Rows of the island, filled west to east with an even share of space
    set used 0
    foreach inst $members {
        incr used [[$inst getMaster] getWidth]
    }
    set spare_space [expr {max(0, $island_rows * $island_width - $used)}]
    set gap [expr {($spare_space / [llength $members] / $site_width) * $site_width}]
    set x   $site_x
    set y   $site_y
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $site_x + $island_width && $x > $site_x} {
            set x $site_x
            incr y $row_height
        }
        set orient R0
        if {[dict exists $::spare_rows $y]} {
            set orient [lindex [dict get $::spare_rows $y] 0 2]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [expr {$width + $gap}]
    }
    incr island_index
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set area_after [cell_area]
set core_area  [expr {[$core dx] * double([$core dy])}]
set spare_count [tcl::mathop::+ {*}[dict values $kinds]]

# Farthest placed cell from an island centre, over all cells and over
# those of the likely units
set centres [lmap island $islands {
    list [expr {[lindex $island 0] + $island_width / 2}] [expr {[lindex $island 1] + $island_height / 2}]
}]
set farthest 0.0
set farthest_near 0.0
set farthest_at {}
foreach x [lrange $xs 0 $cell_count-1] y [lrange $ys 0 $cell_count-1] reach [lrange $reaches 0 $cell_count-1] {
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
        set farthest    $nearest
        set farthest_at [list $x $y]
    }
    if {$reach == $near_reach} {
        set farthest_near [expr {max($farthest_near, $nearest)}]
    }
}

set lines {}
lappend lines [format "Spare cells: %d islands, %d near the register bridge with clk_reg flops" \
                   [llength $islands] [llength $reg_islands]]
lappend lines [format "Spare cells: %d cells (%d gates, %d delay cells, %d flops, %d tie cells), %.1f%% of %d placed cells" \
                   $spare_count [dict get $kinds gate] [dict get $kinds delay] [dict get $kinds flop] [dict get $kinds tie] \
                   [expr {100.0 * $spare_count / $cells_before}] $cells_before]
lappend lines [format "Spare cells: area %.1f um2, utilization %.2f%% before, %.2f%% after" \
                   [expr {($area_after - $area_before) / ($dbu * $dbu)}] \
                   [expr {100.0 * $area_before / $core_area}] [expr {100.0 * $area_after / $core_area}]]
lappend lines [format "Spare cells: farthest placed cell %.1f um from an island, at (%.1f %.1f) um; %d cells or row samples with no free site in reach" \
                   [expr {$farthest / $dbu}] [expr {[lindex $farthest_at 0] / double($dbu)}] \
                   [expr {[lindex $farthest_at 1] / double($dbu)}] $skipped]
lappend lines [format "Spare cells: farthest cell of %s %.1f um from an island" \
                   [join $near_units {, }] [expr {$farthest_near / $dbu}]]
set farthest_row 0.0
foreach x [lrange $xs $cell_count end] y [lrange $ys $cell_count end] {
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set farthest_row [expr {max($farthest_row, $nearest)}]
}
lappend lines [format "Spare cells: farthest row sample %.1f um from an island, %d samples" \
                   [expr {$farthest_row / $dbu}] [expr {[llength $xs] - $cell_count}]]
set island_index 0
foreach centre $centres {
    lappend lines [format "  island %02d at (%7.2f %7.2f) um%s" $island_index \
                       [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] \
                       [expr {$island_index in $reg_islands ? ", clk_reg flops" : ""}]]
    incr island_index
}
set report [open $::env(REPORTS_DIR)/3_3_spare_cells.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
