# ============================================================================
# chain_short.tcl: bad start database with scan chain 0 cut short
# ============================================================================
# Usage: openroad -exit chain_short.tcl with GUARD_START (routed .odb),
# GUARD_OUTPUT (.odb) and GUARD_DROPPED (flops left out of chain 0) set
read_db $::env(GUARD_START)
set block   [ord::get_db_block]
set dropped $::env(GUARD_DROPPED)

proc is_buffer {master} {
    expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}
}

# Scan inputs along chain 0, through buffers
set net   [[$block findBTerm "scan_in\[0\]"] getNet]
set links {}
while {[llength $links] < $dropped + 20} {
    set pending [list $net]
    set next    ""
    while {[llength $pending] && $next eq ""} {
        set pending [lassign $pending at]
        foreach iterm [$at getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [is_buffer $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
    }
    if {$next eq ""} {
        utl::error FLW 990 "Chain 0 ends after [llength $links] flops"
    }
    lappend links $next
    set net [[[$next getInst] findITerm QN] getNet]
}

# The flop after the dropped ones takes the scan input of the first
set first [lindex $links 10]
set last  [lindex $links [expr {10 + $dropped}]]
set net   [$first getNet]
$last disconnect
$last connect $net
$first disconnect
puts "Chain 0: [$block getName] drops $dropped flops after [[[lindex $links 9] getInst] getName]"
write_db $::env(GUARD_OUTPUT)
