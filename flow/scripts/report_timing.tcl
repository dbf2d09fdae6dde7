# ============================================================================
# report_timing.tcl: cell counts, utilization and worst paths of a stage
# ============================================================================
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [file join $::env(REPORTS_DIR) ${report_stage}_timing.rpt]

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
set kinds {
    macro        {}
    tap          {TAPCELL*}
    scan_flop    {SDF*}
    flop         {DFF*}
    latch        {DLL* DHL*}
    clock_gate   {ICG*}
    buffer       {BUF* HB*}
    inverter     {INV*}
    tie          {TIE*}
}
set counts [dict create]
foreach kind [concat [dict keys $kinds] logic] {
    dict set counts $kind 0
}
set cell_area  0.0
set macro_area 0.0
set slvt       0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set kind logic
    dict for {candidate patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set kind $candidate
                break
            }
        }
        if {$kind ne "logic"} {
            break
        }
    }
    dict incr counts $kind
    if {$kind ne "tap"} {
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
# The stage-2 channel, between the tag and data columns, once they are placed
source $::env(FLOW_SCRIPTS)/find_macro.tcl
set channel_density "not placed"
if {[[find_macro u_s2_cache/u_tag0] isFixed]} {
    set channel_left   [expr {max([[[find_macro u_s2_cache/u_tag0] getBBox] xMax], [[[find_macro u_s2_cache/u_tag3] getBBox] xMax])}]
    set channel_right  [expr {min([[[find_macro u_s2_cache/u_data0] getBBox] xMin], [[[find_macro u_s2_cache/u_data3] getBBox] xMin])}]
    set channel_bottom [[[find_macro u_s2_cache/u_tag0] getBBox] yMin]
    set channel_top    [[[find_macro u_s2_cache/u_tag3] getBBox] yMax]
    set channel_rows   0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $channel_right) - max([$box xMin], $channel_left)}]
        if {$width > 0 && [$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
            set channel_rows [expr {$channel_rows + $width * double([$box dy])}]
        }
    }
    set channel_cells 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![[$inst getMaster] isBlock] && $x > $channel_left && $x < $channel_right &&
            $y > $channel_bottom && $y < $channel_top} {
            set channel_cells [expr {$channel_cells + [$box getDX] * double([$box getDY])}]
        }
    }
    set channel_density [format "%.1f%%" [expr {100.0 * $channel_cells / $channel_rows}]]
}

set core_area   [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $report w]
puts $summary "Stage $report_stage"
puts $summary ""
puts $summary "Cells by kind"
dict for {kind count} $counts {
    puts $summary [format "  %-12s %8d" $kind $count]
}
puts $summary [format "  %-12s %8d (taps and macros aside)" cells $cells]
puts $summary [format "  %-12s %8.1f%% of those" slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $summary ""
puts $summary [format "Cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
                   $cell_area $macro_area $core_area $utilization]
puts $summary "Stage-2 channel density $channel_density of its rows (target at most 60%)"
close $summary

# ----------------------------------------------------------------------------
# Timing in functional mode
# ----------------------------------------------------------------------------
# Sign-off holds the test pins low in functional mode; the paths are
# reported as it will see them.
set test_pins [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_pins

set s2_macros [get_cells {u_s2_cache/u_*/u_macro}]
puts "Timing at $report_stage"
foreach scene [sta::scenes] {
    set setup_wns [sta::worst_slack_scene $scene max]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_wns  [sta::worst_slack_scene $scene min]
    set line [format "  %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
                  $scene [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
                  [sta::time_sta_ui $hold_wns]]
    puts $line
    exec echo $line >> $report
}

report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format summary >> $report
report_checks -path_delay max -scenes slow -from $s2_macros -group_path_count 10 -format summary >> $report
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 10 -format summary >> $report
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 10 -format summary >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from $s2_macros -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report

unset_case_analysis $test_pins
puts "Report written to $report"
