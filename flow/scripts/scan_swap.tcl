# ============================================================================
# scan_swap.tcl: replace plain flops by their scan twins
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_rules.tcl

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The masters differ in their pins (SE, SI), so each flop is built again
# under its own name with the same connections. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept_out {}
foreach inst [$block getInsts] {
    set scan_name [scan_master_name [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept_out $name
        continue
    }

    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] ${name}.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

puts "Scan: $swapped flops swapped to scan flops, [llength $kept_out] kept out of the chains"
foreach name [lsort $kept_out] {
    puts "  kept out: $name"
}
