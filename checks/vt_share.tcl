#!/bin/sh
# ============================================================================
# vt_share.tcl: threshold flavour count and SLVT ceiling
# ============================================================================
# Usage: checks/vt_share.tcl DB_OR_DEF
# \
exec env VT_SHARE_INPUT="$1" openroad -no_init -no_splash -exit -threads 4 "$0"

set ceiling_pct 28.0
set input       $::env(VT_SHARE_INPUT)
if {![file exists $input]} {
    puts "VT FAIL: no database or DEF '$input'"
    exit 1
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
if {[string match *.def $input]} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform  $flow_home/platforms/asap7
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
        read_lef $platform/lef/$lef
    }
    read_def $input
} else {
    read_db $input
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Taps, fill and decap (WELLTAP and SPACER classes) and macros are not
# counted. Tie cells are.
set counts  {SL 0 L 0 R 0 other 0}
set skipped {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        dict incr skipped $type
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "VT FAIL: no standard cells in $input"
    exit 1
}
puts [format "%-8s %8s %8s" Flavour Cells Share]
foreach {flavour label} {SL SLVT L LVT R RVT other other} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" Total $total]
dict for {type count} $skipped {
    puts [format "not counted: %d %s" $count $type]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $ceiling_pct} {
    puts [format "VT FAIL: SLVT share %.2f%% is over the ceiling of %.1f%%" $share $ceiling_pct]
    exit 1
}
puts [format "VT PASS: SLVT share %.2f%% (ceiling %.1f%%)" $share $ceiling_pct]
