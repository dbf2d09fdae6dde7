# ============================================================================
# scan_shift_trace.tcl: scan chain trace and simulation netlist
# ============================================================================
set input   $::env(SCAN_INPUT)
set out_dir $::env(SCAN_OUT)
set chains  $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
if {[string match *.odb $input]} {
    read_db $input
} else {
    foreach lef $::env(SCAN_LEFS) {
        read_lef $lef
    }
    read_verilog $input
    link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]
write_verilog $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has Verilog models for its RVT cells alone, and the other
# flavours behave the same. scan_shift.sh renames every cell of the netlist
# to NAME_model, and each NAME_model maps onto the RVT model here. Register
# and latch outputs get 10 ps, so that a flop behind a clock gate or buffer
# still samples the old value of its neighbour in a zero-delay simulation.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        dict set masters [$master getName] $master
    }
}

set file [open $out_dir/cell_models.v w]
puts $file "`timescale 1ns/1ps"
foreach name [lsort [dict keys $masters]] {
    set master     [dict get $masters $name]
    set kit_name   [regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_R]
    set sequential [regexp {^(SDF|DFF|DLL|DHL)} $name]
    set ports {}
    set declarations {}
    set connections {}
    set delays {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        lappend ports $pin
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend declarations "  output $pin;"
            if {$sequential} {
                lappend declarations "  wire ${pin}_cell;"
                lappend connections ".$pin\(${pin}_cell\)"
                lappend delays "  assign #0.01 $pin = ${pin}_cell;"
            } else {
                lappend connections ".$pin\($pin\)"
            }
        } else {
            lappend declarations "  input $pin;"
            lappend connections ".$pin\($pin\)"
        }
    }
    if {![llength $ports]} {
        puts $file "module ${name}_model;\nendmodule\n"
        continue
    }
    puts $file "module ${name}_model ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $kit_name kit_cell ([join $connections {, }]);"
    if {[llength $delays]} {
        puts $file [join $delays \n]
    }
    puts $file "endmodule\n"
}
close $file

# ----------------------------------------------------------------------------
# Trace each chain from its scan output back to its scan input
# ----------------------------------------------------------------------------
# The path may pass buffers, inverters and lockup latches. Anything else
# on it, or a port other than the chain's own scan input, breaks it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc through_pin {master pin} {
    switch -glob -- "$master/$pin" {
        SDFH*/QN { return {SI flop 1} }
        BUF*/Y   { return {A buffer 0} }
        HB*/Y    { return {A buffer 0} }
        INV*/Y   { return {A buffer 1} }
        DLL*/Q   { return {D latch 0} }
    }
    return ""
}

set on_chain {}
set traced   {}
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops     {}
    set latches   {}
    set inversion 0
    set broken    ""

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        set broken "no scan_out\[$chain\] port or net"
    } else {
        set net [$bterm getNet]
    }
    while {$broken eq ""} {
        set ports {}
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                lappend ports [$port getName]
            }
        }
        if {[llength $ports]} {
            if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_in\[$chain\]"} {
                set broken "reaches input port $ports"
            }
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set broken "net [$net getName] has no driver"
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set step   [through_pin $master [[$driver getMTerm] getName]]
        if {$step eq ""} {
            set broken "reaches $master [$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        lassign $step input kind invert
        if {[dict exists $on_chain [$inst getName]]} {
            set broken "[$inst getName] is met twice (chain [dict get $on_chain [$inst getName]])"
            break
        }
        dict set on_chain [$inst getName] $chain
        set inversion [expr {$inversion ^ $invert}]
        switch $kind {
            flop  { set flops   [linsert $flops 0 [$inst getName]] }
            latch { set latches [linsert $latches 0 [$inst getName]] }
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            set broken "[$inst getName]/$input is open"
        }
    }

    if {$broken ne ""} {
        puts "Scan chain $chain: not traceable, $broken after [llength $flops] flops"
        lappend problems "chain $chain is not traceable"
        continue
    }
    puts [format "Scan chain %d: %5d flops, %d lockup latches, %s, first %s, last %s" \
        $chain [llength $flops] [llength $latches] [expr {$inversion ? "inverting" : "non-inverting"}] \
        [lindex $flops 0] [lindex $flops end]]
    dict set traced $chain [list [llength $flops] $inversion]
}

# ----------------------------------------------------------------------------
# Scan flops that no chain reaches
# ----------------------------------------------------------------------------
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $off_chain]} {
    lappend problems "[llength $off_chain] scan flops on no chain, e.g. [lindex [lsort $off_chain] 0]"
}

# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
set max_ratio $::env(SCAN_MAX_RATIO)
set lengths [lmap chain [dict keys $traced] {lindex [dict get $traced $chain] 0}]
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "Scan chain lengths: $lengths (longest $longest, shortest $shortest)"
    if {$shortest == 0 || $longest > $max_ratio * $shortest} {
        lappend problems "lengths from $shortest to $longest are not near-equal"
    }
}

set file [open $out_dir/plusargs w]
dict for {chain facts} $traced {
    lassign $facts length inversion
    puts -nonewline $file "+length$chain=$length +inversion$chain=$inversion "
}
close $file

set file [open $out_dir/structure w]
foreach problem $problems {
    puts $file $problem
}
close $file
