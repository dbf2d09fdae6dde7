# ============================================================================
# spares_broken.tcl: bad database with one spare fault of each kind
# ============================================================================
# Usage: openroad -exit spares_broken.tcl with SPARE_CASE_INPUT (a built
# .odb with spares) and SPARE_CASE_OUTPUT (.odb) set
read_db $::env(SPARE_CASE_INPUT)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 987 "The input database has no spare cell $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
}

# The tie nets are held too, and a held net keeps its pins
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# A logic net of the design that no spare touches
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set logic_net [[$inst findITerm Y] getNet]
        break
    }
}

# Held flag taken off a gate
spare spare_00_gate_00

# A gate input moved from its tie cell onto a logic net
set gate [spare spare_01_gate_01]
set pin  [first_input $gate]
$pin disconnect
$pin connect $logic_net
$gate setDoNotTouch 1

# A gate output that drives a delay cell of its island
set gate  [spare spare_02_gate_01]
set delay [spare spare_02_delay_0]
set net   [odb::dbNet_create $block spare_case_output]
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $net
    }
}
set pin [first_input $delay]
$pin disconnect
$pin connect $net
$gate setDoNotTouch 1
$delay setDoNotTouch 1

# A register D pin on a logic net
set flop [$block findInst spare_03_core_flop_0]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $logic_net

# A register output that also drives a gate of its island
set flop [$block findInst spare_04_core_flop_0]
set gate [spare spare_04_gate_02]
set pin  [first_input $gate]
$pin disconnect
$pin connect [[$flop findITerm QN] getNet]
$gate setDoNotTouch 1

# A delay cell lost
odb::dbInst_destroy [spare spare_06_delay_1]

# The islands east of x 200 um carried over to the west edge, which
# leaves the east end of the block without an island
set west [[$block findInst spare_00_gate_00] getLocation]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [lindex [$inst getLocation] 0] > 200000} {
        $inst setLocation {*}$west
    }
}

write_db $::env(SPARE_CASE_OUTPUT)
