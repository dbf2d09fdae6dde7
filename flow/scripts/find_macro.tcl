# ============================================================================
# find_macro.tcl: look up an SRAM macro by its wrapper's path
# ============================================================================

# The macro of an instance path such as u_s2_cache/u_tag0, whichever
# separator synthesis kept
proc find_macro {path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]u_macro\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 910 "No macro found for $path"
}
