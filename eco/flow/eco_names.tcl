# ============================================================================
# eco_names.tcl: flat names for the new units' cells and nets
# ============================================================================
# The frozen database keeps the synthesized hierarchy, and its cells and
# nets are found under their module instances. The new units have no
# module instance in it, so a reader that splits a name at '/' (the SPEF
# reader: STA-1648, STA-1650) finds none of their cells and nets, and
# they lose their parasitics. Names whose path has no module instance are
# made flat. Verilog gives cells and nets of a module one namespace, so a
# net that repeats a cell's name (_01_ in run 012) is renamed as well.
# It runs on the ECO route's database, ahead of the margin round's
# extraction, and again on the margin round's (ECO_NAMES_IN, ECO_NAMES_OUT).
read_db $::env(ECO_NAMES_IN)
set block [ord::get_db_block]

set paths [dict create]
foreach mod_inst [$block getModInsts] {
    dict set paths [$mod_inst getHierarchicalName] 1
}

proc flat_name {name} {
    return [string map {/ _ . _} $name]
}

# A '/' with a backslash before it is part of a flat name (the tree's
# buffers are named after the gates they serve)
proc without_path {name} {
    for {set cut [expr {[string length $name] - 1}]} {$cut > 0} {incr cut -1} {
        if {[string index $name $cut] eq "/" && [string index $name [expr {$cut - 1}]] ne "\\"} {
            return [expr {![dict exists $::paths [string range $name 0 [expr {$cut - 1}]]]}]
        }
    }
    return 0
}

proc free_name {block name} {
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set name eco_$name
    }
    return $name
}

set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[without_path $name]} {
        $inst rename [free_name $block [flat_name $name]]
        incr cells
    }
}

set nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[without_path $name] || [$block findInst $name] ne "NULL"} {
        set new [flat_name $name]
        if {$new eq $name} {
            set new eco_$name
        }
        $net rename [free_name $block $new]
        incr nets
    }
}
puts "ECO names: $cells cells and $nets nets given flat or free names"

write_db $::env(ECO_NAMES_OUT)
