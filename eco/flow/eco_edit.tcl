# ============================================================================
# eco_edit.tcl: splice the parity units into the routed block
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_rules.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db  $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_edit.rpt w]

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set wired_at_start [wired_nets]

# Every edit below is tracked by the incremental global router, which
# reroutes only the nets that change and takes their detailed wires off.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Splice points of the frozen netlist
# ----------------------------------------------------------------------------
# Generated names change with every synthesis, so the splice points are
# found by query: the hit term is the logic in front of the stage-2 hit
# register, and each way match is the net before it whose fan-in reaches
# that way's tag macro alone, as its patched namesake does.
set hit_register {u_s2_cache/hit_touch_q$_SDFF_PN0_}
set hit_tap      u_s2_cache/frozen_hit
set match_taps   {u_s2_cache/way_match\[*\]}

# A cut moves the sinks that match a pattern, on a frozen net and the
# buffers behind it, onto the patched net that a new unit drives. The
# hit term's net is filled in once it is found.
set cuts [list u_s2_cache/lookup_hit [list "" "$hit_register/D"]]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend cuts "access_rdata\[$bit\]" [list "access_rdata\[$bit\]" {u_reg_bridge/*}]
}

# ----------------------------------------------------------------------------
# Names and cells
# ----------------------------------------------------------------------------
# The database escapes brackets in names; tables and lookups use the
# plain form.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^INV} [$master getName]]
}

proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return "NULL"
}

# Object handles name their class
proc is_port {object} {
    return [string match *dbBTerm $object]
}

proc is_signal {iterm} {
    return [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set frozen_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set frozen_insts [plain [$inst getName]] $inst
    }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
    dict set frozen_nets [plain [$net getName]] $net
}

# Nets of a frozen tree, through buffers and inverters, with their
# polarity against the first
proc tree_nets {root} {
    set found   [list [list $root 0]]
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || !([is_buffer $master] || [is_inverter $master])} {
                continue
            }
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next eq "NULL"} {
                continue
            }
            set entry [list $next [expr {$parity ^ [is_inverter $master]}]]
            lappend found $entry
            lappend pending $entry
        }
    }
    return $found
}

# The first driver behind a net that is no buffer or inverter, with the
# polarity of the net against its output
proc source_through_buffers {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_port $driver]} {
            return [list $driver $parity]
        }
        set master [[$driver getInst] getMaster]
        if {!([is_buffer $master] || [is_inverter $master])} {
            return [list $driver $parity]
        }
        set parity [expr {$parity ^ [is_inverter $master]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Macros in the fan-in cone of a net, up to registers and ports
set cone_cache [dict create]
proc cone_macros {net {depth 0}} {
    if {[dict exists $::cone_cache $net]} {
        return [dict get $::cone_cache $net]
    }
    set macros {}
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_port $driver] && $depth < 24} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set macros [list [plain [$inst getName]]]
        } elseif {![is_register [$inst getMaster]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [is_signal $iterm] && [[$iterm getNet] getSigType] ne "CLOCK"} {
                    foreach macro [cone_macros [$iterm getNet] [expr {$depth + 1}]] {
                        if {$macro ni $macros} {
                            lappend macros $macro
                        }
                    }
                }
            }
        }
    }
    set macros [lsort $macros]
    dict set ::cone_cache $net $macros
    return $macros
}

# Polarity of a cell's output against its inputs: 0 positive, 1 inverting,
# "" for one that is neither (XOR and the like)
proc cell_polarity {master} {
    set name [$master getName]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI|MAJI|A2O1A1I|A2O1A1O1I|O2A1O1I)} $name]} {
        return 1
    }
    if {[regexp {^(BUF|HB|AND|OR|AO\d|OA\d|MAJx)} $name]} {
        return 0
    }
    return ""
}

# The frozen net nearest in front of a cell whose fan-in reaches exactly
# the given macros, searched breadth first through unate cells, with its
# polarity against the cell's input
proc net_before {cell macros} {
    set pending {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [is_signal $iterm]} {
            lappend pending [list [$iterm getNet] 0 0]
        }
    }
    set visited [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity depth
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        set found [cone_macros $net]
        if {$found eq $macros} {
            return [list $net $parity]
        }
        set covered 1
        foreach macro $macros {
            if {$macro ni $found} {
                set covered 0
            }
        }
        if {$depth >= 8 || !$covered} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_port $driver] || [is_register [[$driver getInst] getMaster]]} {
            continue
        }
        set polarity [cell_polarity [[$driver getInst] getMaster]]
        if {$polarity eq ""} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [is_signal $iterm]} {
                lappend pending [list [$iterm getNet] [expr {$parity ^ $polarity}] [expr {$depth + 1}]]
            }
        }
    }
    return {}
}

# The hit term: the logic that drives the hit register's D pin, through
# any buffers in front of it
if {![dict exists $frozen_insts $hit_register]} {
    utl::error FLW 950 "The frozen block has no stage-2 hit register $hit_register."
}
lassign [source_through_buffers [[[dict get $frozen_insts $hit_register] findITerm D] getNet]] hit_driver hit_parity
if {$hit_driver eq "NULL" || [is_port $hit_driver] || $hit_parity} {
    utl::error FLW 949 "The D pin of $hit_register is not driven through buffers by a logic cell."
}
set hit_net [$hit_driver getNet]
lset cuts 1 0 [plain [$hit_net getName]]

# ----------------------------------------------------------------------------
# New units of the patched netlist
# ----------------------------------------------------------------------------
# A module instance of the patched netlist is new when no frozen cell
# lies under its path. Its cells, with those of its own children, are
# copied under their patched names, so registers keep theirs.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST_DB)
set patched [[$patched_db getChip] getBlock]

set frozen_paths [dict create]
dict for {name inst} $frozen_insts {
    set path $name
    while {[set slash [string last / $path]] > 0} {
        set path [string range $path 0 [expr {$slash - 1}]]
        if {[dict exists $frozen_paths $path]} {
            break
        }
        dict set frozen_paths $path 1
    }
}

proc module_cells {module} {
    set cells [$module getInsts]
    foreach child [$module getChildren] {
        lappend cells {*}[module_cells [$child getMaster]]
    }
    return $cells
}

set units   {}
set pending [[$patched getTopModule] getChildren]
while {[llength $pending]} {
    set pending [lassign $pending modinst]
    if {[dict exists $frozen_paths [plain [$modinst getHierarchicalName]]]} {
        lappend pending {*}[[$modinst getMaster] getChildren]
    } else {
        lappend units $modinst
    }
}
if {![llength $units]} {
    utl::error FLW 951 "The patched netlist has no unit that the frozen block lacks."
}

set new_cells [dict create]
foreach unit $units {
    set path  [plain [$unit getHierarchicalName]]
    set cells [module_cells [$unit getMaster]]
    foreach cell $cells {
        dict set new_cells [plain [$cell getName]] [list $cell $path]
    }
    puts $report [format "Unit %-32s %-40s %5d cells" $path [[$unit getMaster] getName] [llength $cells]]
}

# ----------------------------------------------------------------------------
# Sources of the unit inputs
# ----------------------------------------------------------------------------
# An input that no tap names is traced back through buffers and inverters
# to a register, macro or port, or to a net that both netlists name after
# the same signal. Its frozen counterparts are that object's net and every
# buffered copy of the same polarity. Logic between such a point and a
# unit (a comparison in the parent, say) is copied as a cone.
proc frozen_pin_net {inst_name pin} {
    if {![dict exists $::frozen_insts $inst_name]} {
        return "NULL"
    }
    set iterm [[dict get $::frozen_insts $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# Names that Yosys and the resizer generate say nothing about the signal
proc signal_name {name} {
    return [expr {![regexp {^(_\d+_|net\d+|(place|split|rebuffer|clone|hold|wire)\d+.*)$} [file tail $name]]}]
}

proc tap_root {name patched_net} {
    if {$name eq $::hit_tap} {
        return [list $::hit_net 0]
    }
    set macros [cone_macros $patched_net]
    if {[llength $macros] == 1} {
        set found [net_before [$::hit_driver getInst] $macros]
        if {[llength $found]} {
            lassign $found net parity
            lassign [source_through_buffers $net] driver buffers
            return [list [$driver getNet] [expr {$parity ^ $buffers}]]
        }
    }
    utl::warn FLW 952 "No frozen net in front of $::hit_register reaches $macros alone; $name is traced instead."
    return {}
}

proc frozen_sources {patched_net} {
    set name   [plain [$patched_net getName]]
    set net    $patched_net
    set parity 0
    set root   "NULL"
    if {$name eq $::hit_tap || [string match $::match_taps $name]} {
        set found [tap_root $name $patched_net]
        if {[llength $found]} {
            lassign $found root parity
        }
    }
    while {$root eq "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set net_name [plain [$net getName]]
        if {[is_port $driver]} {
            set root [[[ord::get_db_block] findBTerm [$driver getName]] getNet]
            break
        }
        if {[signal_name $net_name] && [dict exists $::frozen_nets $net_name] &&
            [driver_of [dict get $::frozen_nets $net_name]] ne "NULL"} {
            set root [dict get $::frozen_nets $net_name]
            break
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            set root [frozen_pin_net [plain [$inst getName]] [[$driver getMTerm] getName]]
            if {$root eq "NULL"} {
                return {}
            }
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set parity [expr {$parity ^ [is_inverter $master]}]
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }

    # Clocks come only from register leaves of the ungated tree. A new
    # clock gate on the nets that feed the frozen gates clocked its flops
    # 115 ps ahead of the register leaves at FF, and the paths into the
    # register bridge then missed hold by 43 ps where no repair may reach.
    set sources {}
    foreach entry [tree_nets $root] {
        lassign $entry candidate candidate_parity
        if {$candidate_parity != $parity} {
            continue
        }
        if {[$root getSigType] eq "CLOCK"} {
            set leaf 0
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
            if {!$leaf} {
                continue
            }
        }
        lappend sources $candidate
    }
    if {![llength $sources]} {
        lappend sources [list invert $root]
    }
    return $sources
}
# Pins of a patched net, split into those on new cells and the rest
proc net_pins {net} {
    set inside  {}
    set outside {}
    foreach iterm [$net getITerms] {
        if {[dict exists $::new_cells [plain [[$iterm getInst] getName]]]} {
            lappend inside $iterm
        } else {
            lappend outside $iterm
        }
    }
    return [list $inside $outside [llength [$net getBTerms]]]
}

# Unit inputs, with any cone grown until every input has a source
set sources [dict create]
set cone    {}
set grown   1
while {$grown} {
    set grown 0
    dict for {name entry} $new_cells {
        foreach iterm [[lindex $entry 0] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            set net_name [plain [$net getName]]
            if {[dict exists $sources $net_name]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver ne "NULL" && ![is_port $driver] &&
                [dict exists $new_cells [plain [[$driver getInst] getName]]]} {
                continue
            }
            set found [frozen_sources $net]
            if {[llength $found]} {
                dict set sources $net_name $found
                continue
            }
            if {$driver eq "NULL" || [is_port $driver] || [is_register [[$driver getInst] getMaster]]} {
                utl::error FLW 953 "No frozen source for the unit input net $net_name."
            }
            set cell [$driver getInst]
            dict set new_cells [plain [$cell getName]] [list $cell cone]
            lappend cone [plain [$cell getName]]
            set grown 1
            if {[llength $cone] > 40} {
                utl::error FLW 959 "The cone copied for the unit inputs passes 40 cells at $net_name."
            }
        }
    }
}
puts $report "Cone cells copied from the patched parents: [llength $cone] ([lsort $cone])"

# ----------------------------------------------------------------------------
# Frozen fill
# ----------------------------------------------------------------------------
# The fill cells are noted, so that those that the new cells do not
# cover come back under their own names after placement.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# ----------------------------------------------------------------------------
# Copy the cells
# ----------------------------------------------------------------------------
# Plain flops become their scan twins, as in the frozen flow's swap.
set created [dict create]
dict for {name entry} $new_cells {
    lassign $entry cell unit
    set master_name [[$cell getMaster] getName]
    set scan_name   [scan_master_name $master_name]
    if {$scan_name ne "" && ![scan_excluded $name]} {
        set master_name $scan_name
    }
    set copy_name [$cell getName]
    if {$unit eq "cone"} {
        set copy_name eco_[string map {/ _} $copy_name]
    }
    if {[$block findInst $copy_name] ne "NULL"} {
        utl::error FLW 954 "A frozen cell is already named $copy_name."
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $copy_name]
    dict set created $name [list $inst $unit]
}

# New nets for everything that a new cell drives
set new_nets [dict create]
dict for {name entry} $new_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        set net_name [$net getName]
        if {[$block findNet $net_name] ne "NULL"} {
            set net_name eco_$net_name
        }
        set copy [odb::dbNet_create $block $net_name]
        if {[$net getSigType] eq "CLOCK"} {
            $copy setSigType CLOCK
        }
        dict set new_nets [plain [$net getName]] $copy
    }
}

dict for {name entry} $new_cells {
    set inst [lindex [dict get $created $name] 0]
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $new_nets [plain [$net getName]]]} {
            [$inst findITerm [[$iterm getMTerm] getName]] connect [dict get $new_nets [plain [$net getName]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# The frozen sinks are collected before anything is reconnected, so that
# a unit input may take the net that loses them.
set cut_pins [dict create]
set emptied  {}
foreach {patched_name spec} $cuts {
    lassign $spec net_name pattern
    if {![dict exists $new_nets $patched_name]} {
        utl::error FLW 955 "The cut net $patched_name is not driven by a new unit."
    }
    if {![dict exists $frozen_nets $net_name]} {
        utl::error FLW 956 "The frozen net $net_name of a cut does not exist."
    }
    set pins {}
    foreach entry [tree_nets [dict get $frozen_nets $net_name]] {
        lassign $entry net parity
        if {$parity} {
            continue
        }
        set left 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $pattern [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            } elseif {[$iterm isInputSignal]} {
                incr left
            }
        }
        if {!$left} {
            lappend emptied $net
        }
    }
    if {![llength $pins]} {
        utl::error FLW 957 "The cut of $net_name finds no sink that matches $pattern."
    }
    dict set cut_pins $patched_name $pins
}

# Patched nets with sinks outside the new cells must be cuts
dict for {name entry} $new_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [net_pins $net] inside outside ports
        if {([llength $outside] || $ports) && ![dict exists $cut_pins [plain [$net getName]]]} {
            utl::error FLW 958 "The unit output [plain [$net getName]] has frozen sinks but no cut."
        }
    }
}

# ----------------------------------------------------------------------------
# Initial places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, frozen
# pins fixed and new cells moving, after a few rounds of averaging.
# Trees with many copies (clock, reset, scan enable) pull nowhere. Every
# place is held inside the stage-2 channel, between the pin edges of the
# tag and data columns, which the floorplan keeps sparse for this change.
set tag_boxes  {}
set data_boxes {}
dict for {name inst} $frozen_insts {
    if {[[$inst getMaster] isBlock] && [string match u_s2_cache/u_tag* $name]} {
        lappend tag_boxes [$inst getBBox]
    } elseif {[[$inst getMaster] isBlock] && [string match u_s2_cache/u_data* $name]} {
        lappend data_boxes [$inst getBBox]
    }
}
set region [list [tcl::mathfunc::max {*}[lmap box $tag_boxes {$box xMax}]] \
                 [tcl::mathfunc::min {*}[lmap box [concat $tag_boxes $data_boxes] {$box yMin}]] \
                 [tcl::mathfunc::min {*}[lmap box $data_boxes {$box xMin}]] \
                 [tcl::mathfunc::max {*}[lmap box [concat $tag_boxes $data_boxes] {$box yMax}]]]
puts $report [format "Stage-2 channel: (%.3f %.3f) to (%.3f %.3f) um" {*}[lmap value $region {expr {$value / double($dbu)}}]]

proc in_region {point} {
    lassign $::region x_min y_min x_max y_max
    lassign $point x y
    return [list [expr {min(max($x, $x_min), $x_max)}] [expr {min(max($y, $y_min), $y_max)}]]
}

set anchors [dict create]
set links   [dict create]
dict for {name entry} $new_cells {
    set points {}
    set others {}
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set net_name [plain [$net getName]]
        lassign [net_pins $net] inside outside ports
        foreach other $inside {
            if {$other ne $iterm} {
                lappend others [plain [[$other getInst] getName]]
            }
        }
        set frozen {}
        if {[dict exists $sources $net_name] && [llength [dict get $sources $net_name]] <= 3} {
            set root [lindex [dict get $sources $net_name] 0]
            if {[lindex $root 0] eq "invert"} {
                set root [lindex $root 1]
            }
            foreach other [$root getITerms] {
                lappend frozen [centre [$other getBBox]]
            }
        }
        if {[dict exists $cut_pins $net_name]} {
            foreach other [dict get $cut_pins $net_name] {
                lappend frozen [centre [$other getBBox]]
            }
        }
        if {[llength $frozen] && [llength $frozen] <= 40} {
            set sum_x 0
            set sum_y 0
            foreach point $frozen {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            lappend points [list [expr {$sum_x / [llength $frozen]}] [expr {$sum_y / [llength $frozen]}]]
        }
    }
    dict set anchors $name $points
    dict set links $name $others
}

set place [dict create]
dict for {name points} $anchors {
    dict set place $name [in_region [list [expr {([lindex $region 0] + [lindex $region 2]) / 2}] \
                                          [expr {([lindex $region 1] + [lindex $region 3]) / 2}]]]
}
for {set round 0} {$round < 40} {incr round} {
    set moved [dict create]
    dict for {name points} $anchors {
        set all $points
        foreach other [dict get $links $name] {
            lappend all [dict get $place $other]
        }
        if {![llength $all]} {
            dict set moved $name [dict get $place $name]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $all {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set moved $name [in_region [list [expr {$sum_x / [llength $all]}] [expr {$sum_y / [llength $all]}]]]
    }
    set place $moved
}

dict for {name entry} $created {
    set inst   [lindex $entry 0]
    set master [$inst getMaster]
    lassign [dict get $place $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Connect the unit inputs
# ----------------------------------------------------------------------------
# Of the frozen copies of an input, each new sink takes the one nearest
# to it, unless a cut leaves one of them without sinks.
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        if {[is_port $driver]} {
            lassign [centre [$driver getBBox]] net_x net_y
        } else {
            lassign [centre [[$driver getInst] getBBox]] net_x net_y
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best    $distance
            set nearest $net
        }
    }
    return $nearest
}

set sinks_of [dict create]
dict for {name entry} $new_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            dict lappend sinks_of [plain [[$iterm getNet] getName]] [list $name [[$iterm getMTerm] getName]]
        }
    }
}

set inverters 0
dict for {net_name candidates} $sources {
    set sinks [dict get $sinks_of $net_name]
    set fixed ""
    if {[lindex $candidates 0 0] eq "invert"} {
        lassign [dict get $place [lindex $sinks 0 0]] x y
        set root  [lindex $candidates 0 1]
        set fixed [odb::dbNet_create $block eco_inverter_${inverters}_Y]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco_inverter_$inverters]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $fixed
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        incr inverters
    }
    foreach candidate $candidates {
        if {$candidate in $emptied} {
            set fixed $candidate
        }
    }
    set chosen [dict create]
    foreach sink $sinks {
        lassign $sink name pin
        if {$fixed ne ""} {
            set source $fixed
        } else {
            set source [nearest_net $candidates {*}[dict get $place $name]]
        }
        [[lindex [dict get $created $name] 0] findITerm $pin] connect $source
        dict set chosen [plain [$source getName]] 1
    }
    puts $report [format "  input %-40s <- %s" $net_name [dict keys $chosen]]
}

dict for {net_name pins} $cut_pins {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [dict get $new_nets $net_name]
    }
    puts $report [format "  cut   %-40s -> %d frozen sinks" $net_name [llength $pins]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A new gate that clocks more than 8 flops drives them through a leaf
# buffer of its own beside them, as the tree builder would.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
dict for {name entry} $created {
    set inst [lindex $entry 0]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= 8} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_[string map {/ _} $name]]
    set leaf   [odb::dbNet_create $block [$gated getName]_leaf]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts $report "Clock gate $name drives [llength $sinks] flops through [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# New scan flops take their enable from the nearest net of the scan_en
# tree that already feeds scan enables. They join the end of the chain
# whose last flop is nearest, ahead of the buffer that drives its scan
# output, kept together by clock net and in order of place. A lockup
# latch, clocked like the flop before it, stands wherever the chain
# changes clock net: the gated counter clock arrives about 100 ps after
# the frozen chain end at FF, which no shift path could hold.
proc buffer_nets {root} {
    set found   [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend found $next
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

proc chain_length {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    while {1} {
        set next ""
        foreach tree_net [buffer_nets $net] {
            foreach bterm [$tree_net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $flops
                }
            }
            foreach iterm [$tree_net getITerms] {
                set pin    [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            return -1
        }
        if {[string match SDF* [[$next getMaster] getName]]} {
            incr flops
            set net [[$next findITerm QN] getNet]
        } else {
            set net [[$next findITerm Q] getNet]
        }
    }
}

set chains $::env(SCAN_CHAINS)
set lengths_before {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths_before [chain_length $chain]
}

set enable_nets {}
foreach net [buffer_nets [[$block findBTerm scan_en] getNet]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend enable_nets $net
            break
        }
    }
}

set scan_flops [dict create]
dict for {name entry} $created {
    lassign $entry inst unit
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach net $enable_nets {
        lassign [centre [[[driver_of $net] getInst] getBBox]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best   $distance
            set enable $net
        }
    }
    [$inst findITerm SE] connect $enable
    dict lappend scan_flops $unit [list $x $y $inst]
}

# The pin that takes a chain's last output: the input of the first buffer
# in front of its scan output, or the port itself
set chain_tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set tail   [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$tail getNet]]
    while {![is_port $driver] && [is_buffer [[$driver getInst] getMaster]]} {
        set tail   [[$driver getInst] findITerm A]
        set driver [driver_of [$tail getNet]]
    }
    if {[is_port $driver] || ![is_register [[$driver getInst] getMaster]]} {
        utl::error FLW 961 "Scan chain $chain does not end on a register."
    }
    lappend chain_tails $tail
}

set flops {}
dict for {unit members} $scan_flops {
    lappend flops {*}$members
}
set sum_x 0
set sum_y 0
foreach flop $flops {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
}
set x [expr {$sum_x / [llength $flops]}]
set y [expr {$sum_y / [llength $flops]}]
set best ""
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [[driver_of [[lindex $chain_tails $chain] getNet]] getInst]
    lassign [$last getLocation] last_x last_y
    set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
    if {$best eq "" || $distance < $best} {
        set best   $distance
        set target $chain
    }
}

set by_clock [dict create]
foreach flop $flops {
    dict lappend by_clock [[[lindex $flop 2] findITerm CLK] getNet] $flop
}
set tail      [lindex $chain_tails $target]
set chain_net [$tail getNet]
set previous  [[driver_of $chain_net] getInst]
set lockups   0
dict for {clock members} $by_clock {
    set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${target}_eco$lockups]
    set latched [odb::dbNet_create $block scan_lockup_${target}_eco${lockups}_Q]
    [$lockup findITerm D] connect $chain_net
    [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$lockup findITerm Q] connect $latched
    $lockup setLocation {*}[$previous getLocation]
    $lockup setPlacementStatus PLACED
    set chain_net $latched
    incr lockups

    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block [$inst getName]_QN]
            [$inst findITerm QN] connect $chain_net
        }
        set previous $inst
    }
}
$tail disconnect
$tail connect $chain_net
if {[is_port $tail]} {
    set tail_name [$tail getName]
} else {
    set tail_name [[$tail getInst] getName]
}
puts $report "Scan: [llength $flops] flops and $lockups lockup latches join chain $target ahead of $tail_name"

set lengths_after {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths_after [chain_length $chain]
}
puts $report "Scan chain lengths before: $lengths_before"
puts $report "Scan chain lengths after:  $lengths_after"

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
# Frozen cells are locked while the legaliser runs, so that only new
# cells move, and then get their own status back.
proc place_new_cells {} {
    set status [dict create]
    dict for {name inst} $::frozen_insts {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name inst} $::frozen_insts {
        $inst setPlacementStatus [dict get $status $name]
    }
    check_placement -verbose
}

proc added_cells {} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::frozen_insts [plain [$inst getName]]]} {
            lappend added $inst
        }
    }
    return $added
}

place_new_cells
global_route -end_incremental
puts $report "Nets whose detailed wire the global router has taken off: [expr {$wired_at_start - [wired_nets]}]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc touched_nets {} {
    set nets [dict create]
    foreach inst [added_cells] {
        foreach iterm [$inst getITerms] {
            if {[is_signal $iterm]} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return $nets
}

proc eco_slack {label} {
    set test_pins [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_pins
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set pins {}
    foreach inst [added_cells] {
        foreach iterm [$inst getITerms] {
            if {[is_signal $iterm] && [$iterm isInputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set paths $::env(REPORTS_DIR)/eco_edit_paths.rpt
    set eco_setup [sta::time_sta_ui [[lindex [find_timing_paths -through $pins -path_delay max -scenes slow -sort_by_slack] 0] slack]]
    report_checks -through $pins -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $paths
    unset_case_analysis $test_pins
    set eco_hold [sta::time_sta_ui [[lindex [find_timing_paths -through $pins -path_delay min -scenes fast -sort_by_slack] 0] slack]]
    report_checks -through $pins -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $paths
    set ::eco_setup_slack $eco_setup
    set electrical [format "%24s slew violations %d, capacitance violations %d" "" [sta::max_slew_violation_count] \
                        [sta::max_capacitance_violation_count]]
    set line [format "%-24s setup SS %8.1f ps, hold FF %8.1f ps (functional); through new cells setup SS %8.1f ps (functional), hold FF %8.1f ps (all modes)" \
                  $label $setup $hold $eco_setup $eco_hold]
    puts "$line\n$electrical"
    puts $::report "$line\n$electrical"
}

# Extracted parasitics of the start serve every net that the ECO leaves
# alone, and the nets that touch new cells get a placement estimate. The
# resizer could not build trees from the global routes read back from
# the database (RSZ-0074).
proc read_frozen_parasitics {} {
    estimate_parasitics -placement
    if {$::env(ECO_SPEF) eq ""} {
        return
    }
    set touched [dict create]
    foreach name [dict keys [touched_nets]] {
        dict set touched [plain $name] 1
    }
    set skip    [dict create]
    set section header
    set start   [open $::env(ECO_SPEF)]
    set kept    [open $::env(RESULTS_DIR)/eco_frozen.spef w]
    while {[gets $start line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*D_NET *} $line]} {
            set section [expr {[dict exists $skip [lindex $line 1]] ? "skip" : "net"}]
        } elseif {$section eq "map" && [regexp {^(\*\d+) (.*)$} $line -> index name] && [dict exists $touched [plain $name]]} {
            dict set skip $index 1
        }
        if {$section ne "skip"} {
            puts $kept $line
        } elseif {$line eq "*END"} {
            set section net
        }
    }
    close $start
    close $kept
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_frozen.spef
    }
    file delete $::env(RESULTS_DIR)/eco_frozen.spef
}

read_frozen_parasitics
eco_slack "placed, before repair"

global_route -start_incremental

# Every net that no new cell touches is held while the repairs run.
# Frozen cells cannot be held as well: the resizer stops (RSZ-3006) on a
# touched net whose loads it may not move. A frozen cell that a repair
# widens gets its own master back, since it cannot move, and is held
# while the net is repaired again, by buffers this time.
set touched   [touched_nets]
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set frozen_masters [dict create]
dict for {name inst} $frozen_insts {
    dict set frozen_masters $name [$inst getMaster]
}

proc restore_widths {} {
    set restored {}
    dict for {name master} $::frozen_masters {
        set inst [dict get $::frozen_insts $name]
        if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::held_insts $inst
            }
            lappend restored $name
        }
    }
    return $restored
}

set held_insts {}
for {set round 0} {$round < 3} {incr round} {
    if {[catch {repair_design} message]} {
        puts $report "Design repair $round stopped: $message"
    }
    set restored [restore_widths]
    puts $report "Design repair $round: frozen cells given their own master back: [llength $restored] ($restored)"
    if {![llength $restored]} {
        break
    }
}

# Setup is repaired only when a path through the new cells misses: the
# frozen block's own misses are not the ECO's to mend.
if {$eco_setup_slack < $::env(SETUP_SLACK_MARGIN) &&
    [catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_pin_swap} message]} {
    puts $report "Setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)} message]} {
    puts $report "Hold repair stopped: $message"
}
puts $report "Timing repair: frozen cells given their own master back: [llength [restore_widths]]"

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
set resized 0
dict for {name master} $frozen_masters {
    if {[[dict get $frozen_insts $name] getMaster] ne $master} {
        incr resized
    }
}
puts $report "Frozen cells resized in place (same width): $resized"

place_new_cells
global_route -end_incremental
puts $report "Nets whose detailed wire the global router has taken off: [expr {$wired_at_start - [wired_nets]}]"
# The routing session reads the guides from this file: the database keeps
# the guides of the frozen global route, not those of the changed nets
# (DRT-0222 on a net whose pins changed)
write_guides $::env(RESULTS_DIR)/5_1_eco.guide
read_frozen_parasitics
eco_slack "placed and repaired"

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
# Every net that touches a new cell lost or gained a pin: its detailed
# wire goes, and the detailed router routes it again from its guides.
set touched [touched_nets]
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------
# A frozen fill cell that no new cell overlaps comes back as it was. The
# rest of its span, beside the new cells, is filled widest cell first
# from the fill cells of its own threshold voltage.
set covered [dict create]
foreach inst [added_cells] {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

set restored 0
set added_fill 0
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
                set inst [odb::dbInst_create $block $fill ECO_FILLER_$added_fill]
                $inst setOrient $orient
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
                incr added_fill
                set left [expr {$left + $width}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The added cells' outlines, in um, also serve the layout picture
set kinds [dict create]
set xs {}
set ys {}
set outlines [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [added_cells] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict incr kinds [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    puts $outlines [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
                        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outlines
set cells_added [tcl::mathop::+ {*}[dict values $kinds]]
puts $report "Cells added: $cells_added"
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "  %-20s %5d" $kind [dict get $kinds $kind]]
}
puts $report [format "Bounding box of the added cells: (%.3f %.3f) to (%.3f %.3f) um" \
                  [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
                  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
foreach unit $units {
    set path [plain [$unit getHierarchicalName]]
    set xs {}
    set ys {}
    dict for {name entry} $created {
        if {[lindex $entry 1] eq $path} {
            set box [[lindex $entry 0] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    puts $report [format "  %-32s (%.3f %.3f) to (%.3f %.3f) um" $path \
                      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
                      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $report "Nets that touch new cells: [dict size $touched], $destroyed of them with a detailed wire left to destroy"
puts $report "Nets without a detailed wire, to be routed: $unrouted"
puts $report "Fill cells: [llength $fillers] removed, $restored put back where no new cell lies, $added_fill added beside the new cells"
close $report

# New cells and fill join the supplies
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_1_eco.odb
