# ============================================================================
# eco_names.tcl: one Verilog namespace for cells and nets
# ============================================================================
# Nets of the patched netlist keep their names in the routed database, and
# one of them can repeat the name of a frozen cell (_01_ in run 012).
# Verilog gives cells and nets of a module one namespace, so such a net is
# renamed with the prefix eco_ before any netlist is written.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
}

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $cells $name]} {
        continue
    }
    set new eco_$name
    while {[$block findNet $new] ne "NULL" || [dict exists $cells $new]} {
        set new eco_$new
    }
    $net rename $new
    puts "ECO names: net $name renamed $new"
    incr renamed
}
puts "ECO names: $renamed nets renamed"

write_db $::env(RESULTS_DIR)/5_route.odb
