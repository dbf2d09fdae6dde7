# ============================================================================
# eco_route.tcl: detailed route of the nets that the ECO touched
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_1_eco.odb
read_guides $::env(RESULTS_DIR)/5_1_eco.guide
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report [open $::env(REPORTS_DIR)/eco_route.rpt a]
set pins_file $::env(RESULTS_DIR)/eco_route_pins.txt

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# Wire shapes of a net as {layer xMin yMin xMax yMax}, vias by name
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set item   [odb::dbWirePathShape]
    set shapes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set layer [expr {[$shape getTechVia] eq "NULL" ? "via" : [[$shape getTechVia] getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $shapes]
}

# ----------------------------------------------------------------------------
# Clock tree nets, judged by their pins
# ----------------------------------------------------------------------------
# The tree builder types only part of its nets as clock. A net belongs to
# the tree when one of its pins is a clock pin in Liberty (flops, latches,
# clock gates, macros), or when it feeds a buffer or inverter whose output
# net belongs to the tree.
set clock_pins [dict create]
set repeaters  [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $repeaters $master]} {
        continue
    }
    set cell [lindex [get_lib_cells -quiet $master] 0]
    dict set repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    foreach lib_pin [get_lib_pins -quiet $master/*] {
        if {[get_property $lib_pin is_clock]} {
            dict set clock_pins $master/[get_property $lib_pin name] 1
        }
    }
}

set tree_nets [dict create]
set pending {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $clock_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
            dict set tree_nets [$net getName] $net
            lappend pending $net
            break
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict get $repeaters [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {[$input isInputSignal] && $source ne "NULL" && ![dict exists $tree_nets [$source getName]]} {
                dict set tree_nets [$source getName] $source
                lappend pending $source
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins that stopped an earlier attempt
# ----------------------------------------------------------------------------
# A frozen net whose wire meets a pin away from the access points that
# the router finds now stops the route with DRT-1231. Such pins sit on
# cells next to the new ones, so each one that an attempt reports has its
# own net routed afresh, with the signal nets of every cell that stands
# within 0.5 um of a new cell in its row. Tree nets keep their wires, even
# on a reported pin, so that the retry never reroutes the clock tree.
set released {}
set kept_tree {}
if {[file size $pins_file]} {
    set file [open $pins_file]
    set pins [split [string trim [read $file]] \n]
    close $file

    set file [open $::env(REPORTS_DIR)/eco_cells.txt]
    set new_cells [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set new_cells [lindex [split $line " "] 0] 1
    }
    close $file

    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {$dbu / 2}]
    set rows   [dict create]
    foreach name [dict keys $new_cells] {
        set box [[$block findInst $name] getBBox]
        dict lappend rows [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }

    set nets [dict create]
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
            utl::error FLW 962 "The pin $pin that stopped the router is not in the database."
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMin] <= [lindex $span 1] && [$box xMax] >= [lindex $span 0]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                        dict set nets $net 1
                    }
                }
                break
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[dict exists $tree_nets [$net getName]]} {
            lappend kept_tree [$net getName]
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend released $net
        }
    }
    puts $report "Attempt after DRT-1231 on [llength $pins] pins: [llength $released] more nets routed afresh, [llength $kept_tree] tree nets kept"
    foreach name $kept_tree {
        puts $report "  tree net kept: $name"
    }
}

set to_route [unrouted_nets]
puts $report "Nets to route: [llength $to_route]"
flush $report

# ----------------------------------------------------------------------------
# Tree rules for this route
# ----------------------------------------------------------------------------
# The tree builder's rules double the spacing on every layer. The global
# router lays the tree from MIN_CLK_ROUTING_LAYER up, so below it the tree
# has only its pin access. Read back from the database, those wires break
# the double spacing against the other pins of their own cells on M1, and
# the router then reroutes tree nets around them. Each tree net therefore
# routes with a copy of its rule that keeps the double spacing from
# MIN_CLK_ROUTING_LAYER up and the default spacing below. Every routing
# layer keeps an entry, since the router's write-back crashes on a wire
# whose layer the net's rule leaves out. The tree builder's rules go back
# on the nets after the route.
set lowest_tree_layer [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set route_rules [dict create]
set tree_rules  [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    set name [$rule getName]
    if {![dict exists $route_rules $name]} {
        set copy [$block findNonDefaultRule ${name}_eco]
        if {$copy eq "NULL"} {
            set copy [odb::dbTechNonDefaultRule_create $block ${name}_eco]
            $copy setHardSpacing [$rule getHardSpacing]
            foreach layer [$tech getLayers] {
                set layer_rule [$rule getLayerRule $layer]
                if {[$layer getType] ne "ROUTING" || $layer_rule eq "NULL"} {
                    continue
                }
                set copy_rule [odb::dbTechLayerRule_create $copy $layer]
                $copy_rule setWidth [$layer_rule getWidth]
                if {[$layer getRoutingLevel] >= $lowest_tree_layer} {
                    $copy_rule setSpacing [$layer_rule getSpacing]
                } else {
                    $copy_rule setSpacing [$layer getSpacing]
                }
            }
        }
        dict set route_rules $name $copy
    }
    dict set tree_rules [$net getName] $rule
    $net setNonDefaultRule [dict get $route_rules $name]
}

# Wires of the tree before the route
set tree_before [dict create]
dict for {name net} $tree_nets {
    dict set tree_before $name [wire_shapes $net]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                    -or_seed $::env(OR_SEED) \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                    -verbose 1]

# The router's own messages are kept apart, so that the pin of a DRT-1231
# can be read back: the error itself carries only its number.
set messages $::env(RESULTS_DIR)/eco_route_messages.log
utl::teeFileBegin $messages
set failed [catch {detailed_route {*}$route_args} message]
utl::teeFileEnd
set file [open $messages]
set text [read $file]
close $file
if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\]?\s+Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins]} {
        error $message
    }
    set file [open $pins_file a]
    puts $file [join $pins \n]
    close $file
    puts $report "Stopped with DRT-1231 on [join $pins {, }]"
    close $report
    exit 3
}
set markers [drt::detailed_route_num_drvs]
set iterations [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $text] {set count}]

# Antenna repair on the rerouted nets, as the flow does after its route
set antennas [check_antennas]
if {$antennas} {
    puts $report "Antenna violations after the route: $antennas; repaired and routed again"
    if {[repair_antennas]} {
        detailed_route {*}$route_args
        set markers [drt::detailed_route_num_drvs]
    }
    set antennas [check_antennas]
}

dict for {name rule} $tree_rules {
    [$block findNet $name] setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Tree after the route
# ----------------------------------------------------------------------------
# Tree nets that started without a wire are the ones that the ECO changed
# (a tapped leaf); every other tree net should keep its wire as it was.
set routed_here [dict create]
foreach net $to_route {
    dict set routed_here [$net getName] $net
}
set tree_routed {}
set tree_moved  {}
dict for {name net} $tree_nets {
    if {[dict exists $routed_here $name]} {
        lappend tree_routed $name
    } elseif {[wire_shapes $net] ne [dict get $tree_before $name]} {
        lappend tree_moved $name
    }
}

# New wires closer to a tree net than its rule's spacing, on the layers
# where the rule keeps the double spacing. Wire segments only, in bins of
# 2 um; vias are left out.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set ruled_shapes [dict create]
set spacing      [dict create]
dict for {name rule} $tree_rules {
    foreach shape [wire_shapes [$block findNet $name]] {
        lassign $shape layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest_tree_layer} {
            continue
        }
        dict set spacing $layer_name [[$rule getLayerRule $layer] getSpacing]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend ruled_shapes $layer_name,$bx,$by [list $name $x0 $y0 $x1 $y1]
            }
        }
    }
}
set close_pairs [dict create]
dict for {name net} $routed_here {
    if {[dict exists $tree_rules $name]} {
        continue
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer_name x0 y0 x1 y1
        if {![dict exists $spacing $layer_name]} {
            continue
        }
        set reach [dict get $spacing $layer_name]
        for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
            for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
                if {![dict exists $ruled_shapes $layer_name,$bx,$by]} {
                    continue
                }
                foreach ruled [dict get $ruled_shapes $layer_name,$bx,$by] {
                    lassign $ruled tree_name rx0 ry0 rx1 ry1
                    set dx [expr {max(0, $rx0 - $x1, $x0 - $rx1)}]
                    set dy [expr {max(0, $ry0 - $y1, $y0 - $ry1)}]
                    if {hypot($dx, $dy) < $reach} {
                        dict set close_pairs "$layer_name $tree_name $name" 1
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
puts $report "Router markers by iteration: [join $iterations { }]"
puts $report "Router markers left: $markers"
puts $report "Antenna violations: $antennas"
puts $report "Nets left without a wire: [llength [unrouted_nets]]"
puts $report "Tree nets (by their pins): [dict size $tree_nets], [dict size $tree_rules] with a rule, routed with copies of [dict size $route_rules] rules"
puts $report "Tree nets routed here: [llength $tree_routed]"
foreach name $tree_routed {
    set rule [expr {[dict exists $tree_rules $name] ? [[dict get $tree_rules $name] getName] : "none"}]
    puts $report "  $name (rule $rule)"
}
puts $report "Other tree nets whose wires the router changed: [llength $tree_moved]"
foreach name $tree_moved {
    puts $report "  $name"
}
puts $report "New wires closer to a tree net than its rule's spacing, $::env(MIN_CLK_ROUTING_LAYER) and up: [dict size $close_pairs]"
foreach pair [lrange [dict keys $close_pairs] 0 19] {
    puts $report "  $pair"
}
close $report
if {![design_is_routed]} {
    utl::error FLW 963 "The design has unrouted nets after the ECO route."
}

write_db $::env(RESULTS_DIR)/5_2_eco.odb
