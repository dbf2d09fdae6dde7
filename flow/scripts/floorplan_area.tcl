# ============================================================================
# floorplan_area.tcl: core and die outline from the synthesized netlist
# ============================================================================
source $::env(FLOW_SCRIPTS)/check_constraints.tcl
source $::env(FLOW_SCRIPTS)/scan_rules.tcl

# ----------------------------------------------------------------------------
# Areas of the synthesized netlist
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set scan_flops 0
set macro_rows 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_rows [expr {$macro_rows + [$master getHeight] / double($dbu) / 0.27}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[scan_master_name [$master getName]] ne "" && ![scan_excluded [$inst getName]]} {
        incr scan_flops
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each scan flop is 0.0729 um2 larger than its plain flop. The platform's
# taps come every 100 um along a row, offset by half on alternate rows,
# with an endcap at both ends of each row and on both sides of a macro in
# every row that it cuts.
set site_width  0.054
set row_height  0.27
set tap_area    [expr {0.108 * $row_height}]
set scan_delta  0.073
set margin      $::env(CORE_MARGIN_UM)
set target      $::env(CORE_UTIL_TARGET)

set tap_count 0
for {set pass 0} {$pass < 4} {incr pass} {
    set tap_total [expr {$tap_count * $tap_area}]
    set core_area [expr {($cell_area + $scan_delta * $scan_flops + $tap_total + $macro_area) / $target}]

    # Die twice as wide as tall: (2h - 2m)(h - 2m) = core area
    set die_height  [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
    set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set die_width   [expr {2 * $die_height}]
    set core_width  [expr {$die_width - 2 * $margin}]

    set rows      [expr {int($core_height / $row_height)}]
    set tap_count [expr {int($rows * ($core_width / 100.0 + 2) + 2 * $macro_rows)}]
}
set tap_total [expr {$tap_count * $tap_area}]
set used      [expr {$cell_area + $scan_delta * $scan_flops + $tap_total + $macro_area}]

puts "Core area derivation"
puts [format "  synthesized cells   %10.1f um2" $cell_area]
puts [format "  scan flops          %10d x %.3f um2" $scan_flops $scan_delta]
puts [format "  taps (estimate)     %10d x %.4f um2 = %.1f um2" $tap_count $tap_area $tap_total]
puts [format "  macros              %10.1f um2" $macro_area]
puts [format "  core at %.0f%%        %10.1f um2, %.3f x %.3f um" \
          [expr {100 * $target}] [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "  die                 %10.3f x %.3f um" $die_width $die_height]

set derived_die  [format "0 0 %.3f %.3f" $die_width $die_height]
set derived_core [format "%.3f %.3f %.3f %.3f" $margin $margin \
                      [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# A frozen outline in the settings wins over the derived one
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "Outline given in the settings: die $::env(DIE_AREA), core $::env(CORE_AREA)"
    puts "Derived outline would be:      die $derived_die, core $derived_core"
} else {
    set ::env(DIE_AREA)  $derived_die
    set ::env(CORE_AREA) $derived_core
}
