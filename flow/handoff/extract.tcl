# ============================================================================
# extract.tcl: netlist and parasitics of a routed database
# ============================================================================
# Usage: openroad -exit extract.tcl with DB, RCX_RULES, NETLIST and SPEF in
# the environment
read_db $::env(DB)
set block [ord::get_db_block]

# Netlist without fill, taps and other cells that have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0 || [string match ENDCAP* [$master getType]]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# The kit has one set of extraction rules, with no RC corners, so one
# SPEF serves the slow and the fast corner alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
