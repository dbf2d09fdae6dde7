# ============================================================================
# check_grid.tcl: stop on a supply pin that the grid misses
# ============================================================================
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Every supply pin on its net
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 920 "$loose supply pins have no net"
}

# ----------------------------------------------------------------------------
# Every net in one piece, reaching every pin
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt]} {
        utl::error FLW 921 "Supply net $net is not connected throughout"
    }
}
puts "Grid: every supply pin on its net, VDD and VSS connected throughout"
