# ============================================================================
# cts_pre.tcl: clock wire estimate and macro clock pins before the tree
# ============================================================================

# The platform's clock wire estimate (51 ohm/um) is for M2 to M3; the tree
# is routed on M5 and above.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off the net here and hung on
# the register tree after it is built (cts_post.tcl).
set ::detached_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "CTS: [llength $::detached_macro_clocks] macro clock pins detached"
