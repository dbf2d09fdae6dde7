# ============================================================================
# check_constraints.tcl: stop on unmatched or missing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Every object that the SDC names must exist
# ----------------------------------------------------------------------------
# OpenSTA only warns about a query that matches nothing, so the SDC is read
# again with queries that fail instead.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {[llength [::loose_QUERY {*}$options $pattern]] == 0} {
                error "QUERY $pattern matches nothing"
            }
        }
        return [::loose_QUERY {*}$args]
    }]
}
set sdc_status [catch {read_sdc $::env(FLOW_SDC_FILE)} sdc_message]
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
if {$sdc_status} {
    utl::error FLW 901 "Constraints of $::env(FLOW_SDC_FILE) do not apply: $sdc_message"
}

# ----------------------------------------------------------------------------
# Every endpoint is constrained in functional mode
# ----------------------------------------------------------------------------
# The flow leaves the test pins free, and sign-off holds them low in
# functional mode, so the check is made with them held.
set test_pins [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_pins
set setup_clean [check_setup -verbose -unconstrained_endpoints -multiple_clock \
                     -no_clock -loops -generated_clocks]
unset_case_analysis $test_pins
if {!$setup_clean} {
    utl::error FLW 902 "check_setup found unconstrained or unclocked paths"
}
puts "Constraints: every SDC object matched, check_setup clean"
