# ============================================================================
# scan_rules.tcl: which flops join the scan chains
# ============================================================================

# A synchronizer first stage samples another domain, so it stays out of
# the chains: a chain through it would break the synchronizer's structure.
proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The scan twin of a plain rising-edge flop, or "" for one that has none
proc scan_master_name {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    return ""
}
