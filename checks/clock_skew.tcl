#!/bin/sh
# ============================================================================
# clock_skew.tcl: clock insertion delay and skew at port registers
# ============================================================================
# Usage: checks/clock_skew.tcl DB_OR_NETLIST [SPEF]   (CLOCK_SKEW_SDC: other SDC)
# One OpenROAD session for each corner, so that no corner's latency leaks
# into the other's.
# \
status=0; for corner in slow fast; do CLOCK_SKEW_INPUT="$1" CLOCK_SKEW_SPEF="$2" CLOCK_SKEW_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 "$0" || status=1; done; [ $status = 0 ] && echo "CLOCK SKEW PASS" || echo "CLOCK SKEW FAIL"; exit $status

set corner    $::env(CLOCK_SKEW_CORNER)
set input     $::env(CLOCK_SKEW_INPUT)
set spef      $::env(CLOCK_SKEW_SPEF)
set root      [file normalize [file dirname [info script]]/..]
set sdc       [expr {[info exists ::env(CLOCK_SKEW_SDC)] ? $::env(CLOCK_SKEW_SDC) : "$root/flow/constraints/ptw_top_func.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $flow_home/platforms/asap7
set clocks    {clk_core clk_reg}

# The sign-off's bar for ASAP7: every register on a port path within 5% of
# its clock's period or 30 ps of the mean arrival, whichever is larger.
set bar_share 0.05
set bar_ps    30.0

# clk_core insertion over another database's register clock pins (mean,
# minimum and maximum), in ps
set insertion_limit 3.0

if {![file exists $input]} {
    puts "CLOCK SKEW FAIL ($corner): no database or netlist '$input'"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set process [dict get {slow SS fast FF} $corner]
foreach {group stamp suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$stamp.lib$suffix
    }
}
# The SRAM macros have a typical view only
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
if {[string match *.odb $input]} {
    read_db $input
} else {
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
        read_lef $platform/lef/$lef
    }
    read_verilog $input
    link_design ptw_top
}

# Without a SPEF, wires are estimated from placement as the flow does after
# the tree, with clock nets on M5. An unplaced netlist has no wires.
set block [ord::get_db_block]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {[[lindex [$block getInsts] 0] isPlaced]} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none (unplaced)"
}

# Port delays follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers and their clock arrival
# ----------------------------------------------------------------------------
# Macros are reported apart and take no part in the mean.
proc is_macro {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

set problems {}
foreach clock $clocks {
    set arrivals($clock) {}
    set macros($clock)   {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name    [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[is_macro [get_full_name [get_cells -of_objects $pin]]]} {
            lappend macros($clock) $arrival
        } else {
            dict set arrivals($clock) $name $arrival
        }
    }
    if {![dict size $arrivals($clock)]} {
        lappend problems "$clock reaches no register"
        continue
    }

    # A built tree: the port itself drives at most one register
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[dict exists $arrivals($clock) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
            incr direct
        }
    }
    if {$direct > 1} {
        lappend problems "$clock drives $direct registers with no tree between"
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Input side: registers where a timed path from an input ends, bounds set
# by set_max_delay aside. Output side: registers that start a path to an
# output.
set port_registers {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    if {([$end is_check] || [$end is_latch_check]) && ![$end is_path_delay]} {
        dict set port_registers [get_full_name [[$end target_clk_path] pin]] input
    }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$start is_top_level_port] || [get_property $start direction] ne "input"} {
        continue
    }
    dict set port_registers [get_full_name $start] output
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts "Clock arrival at the $corner corner ($process libraries, parasitics $parasitics), late, in ps"
puts [format "%-9s %7s %9s %8s %8s %8s %7s %6s %9s %7s" \
    Clock Period Registers Mean Min Max Skew Ports "Worst off" Bar]
foreach clock $clocks {
    if {![dict size $arrivals($clock)]} {
        continue
    }
    set values [dict values $arrivals($clock)]
    set period [get_property [get_clocks $clock] period]
    set bar    [expr {max($bar_share * $period, $bar_ps)}]
    set mean   [mean $values]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]

    set worst     0.0
    set worst_pin ""
    set over      {}
    set at_ports  0
    dict for {pin arrival} $arrivals($clock) {
        if {![dict exists $port_registers $pin]} {
            continue
        }
        incr at_ports
        set offset [expr {abs($arrival - $mean)}]
        if {$offset > $bar} {
            lappend over [list $offset $pin]
        }
        if {$offset >= $worst} {
            set worst     $offset
            set worst_pin $pin
        }
    }
    puts [format "%-9s %7.0f %9d %8.1f %8.1f %8.1f %7.1f %6d %9.1f %7.1f" \
        $clock $period [llength $values] $mean $low $high [expr {$high - $low}] $at_ports $worst $bar]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        lassign $entry offset pin
        puts [format "  over: %s at %.1f (%s side)" $pin [dict get $arrivals($clock) $pin] [dict get $port_registers $pin]]
    }
    if {$worst_pin ne "" && ![llength $over]} {
        puts [format "  worst port register %s at %.1f (%s side)" \
            $worst_pin [dict get $arrivals($clock) $worst_pin] [dict get $port_registers $worst_pin]]
    }
    if {[llength $macros($clock)]} {
        puts [format "  %d macro clock pins from %.1f to %.1f, mean %.1f" [llength $macros($clock)] \
            [tcl::mathfunc::min {*}$macros($clock)] [tcl::mathfunc::max {*}$macros($clock)] [mean $macros($clock)]]
    }
    if {[llength $over]} {
        lappend problems [format "%s: %d of %d port registers over %.1f ps from the mean" $clock [llength $over] $at_ports $bar]
    }
}

# ----------------------------------------------------------------------------
# clk_core insertion over a fixed pin list
# ----------------------------------------------------------------------------
# A change that adds registers moves the tree's minimum and maximum by
# its own sinks, so two databases are compared over one list of register
# clock pins, and the other registers of the second are reported apart as
# new sinks. CLOCK_SKEW_WRITE_PINS names the file that receives the list
# from the first database, CLOCK_SKEW_PINS the list to read, and
# CLOCK_SKEW_FIGURES the file that receives the figures over it, a line a
# corner. With CLOCK_SKEW_REFERENCE, the other database's figures file,
# the mean, minimum and maximum must each come within 3 ps of it.
proc env_file {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc read_lines {path} {
    set stream [open $path]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    return $lines
}

proc spread {values} {
    if {![llength $values]} {
        return [list 0 0.0 0.0 0.0]
    }
    return [list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set insertion_failures {}
if {[env_file CLOCK_SKEW_WRITE_PINS] ne ""} {
    set stream [open [env_file CLOCK_SKEW_WRITE_PINS] w]
    puts $stream [join [lsort [dict keys $arrivals(clk_core)]] \n]
    close $stream
}

set pin_list [env_file CLOCK_SKEW_PINS]
if {$pin_list ne ""} {
    if {![file exists $pin_list]} {
        lappend problems "no pin list '$pin_list'"
    } else {
        set listed  [dict create]
        set missing {}
        foreach name [read_lines $pin_list] {
            if {$name eq ""} {
                continue
            }
            if {[dict exists $arrivals(clk_core) $name]} {
                dict set listed $name [dict get $arrivals(clk_core) $name]
            } else {
                lappend missing $name
            }
        }
        set new_sinks [dict create]
        dict for {name arrival} $arrivals(clk_core) {
            if {![dict exists $listed $name]} {
                dict set new_sinks $name $arrival
            }
        }
        if {[llength $missing]} {
            lappend problems "[llength $missing] pins of [file tail $pin_list] are not clk_core register clock pins here, first [lindex $missing 0]"
        }

        set figures [spread [dict values $listed]]
        puts ""
        puts "clk_core insertion over the pins of [file tail $pin_list] at the $corner corner, late, in ps"
        puts [format "%-12s %6s %8s %8s %8s" Pins Count Mean Min Max]
        puts [format "%-12s %6d %8.1f %8.1f %8.1f" listed {*}$figures]
        puts [format "%-12s %6d %8.1f %8.1f %8.1f" "new sinks" {*}[spread [dict values $new_sinks]]]
        foreach name [lrange [lsort [dict keys $new_sinks]] 0 29] {
            puts [format "  new: %s at %.1f" $name [dict get $new_sinks $name]]
        }

        if {[env_file CLOCK_SKEW_FIGURES] ne ""} {
            set kept {}
            if {[file exists [env_file CLOCK_SKEW_FIGURES]]} {
                foreach line [read_lines [env_file CLOCK_SKEW_FIGURES]] {
                    if {$line ne "" && [lindex $line 0] ne $corner} {
                        lappend kept $line
                    }
                }
            }
            lappend kept [format "%s %d %.2f %.2f %.2f" $corner {*}$figures]
            set stream [open [env_file CLOCK_SKEW_FIGURES] w]
            puts $stream [join [lsort $kept] \n]
            close $stream
        }

        set reference [env_file CLOCK_SKEW_REFERENCE]
        if {$reference ne ""} {
            set other ""
            if {[file exists $reference]} {
                foreach line [read_lines $reference] {
                    if {[lindex $line 0] eq $corner} {
                        set other [lrange $line 1 end]
                    }
                }
            }
            if {[llength $other] != 4} {
                lappend insertion_failures "no $corner figures in '$reference'"
            } else {
                lassign $figures count mean low high
                lassign $other other_count other_mean other_low other_high
                puts [format "%-12s %6d %8.1f %8.1f %8.1f  (%s)" reference $other_count $other_mean $other_low $other_high \
                          [file tail $reference]]
                puts [format "%-12s %6s %8.1f %8.1f %8.1f  (limit %.1f)" difference "" \
                          [expr {round(($mean - $other_mean) * 10) / 10.0}] [expr {round(($low - $other_low) * 10) / 10.0}] \
                          [expr {round(($high - $other_high) * 10) / 10.0}] $insertion_limit]
                if {$count != $other_count} {
                    lappend insertion_failures "$count listed pins here, $other_count in the reference"
                }
                foreach {label here there} [list mean $mean $other_mean minimum $low $other_low maximum $high $other_high] {
                    if {abs($here - $there) > $insertion_limit} {
                        lappend insertion_failures [format "%s %.1f ps against %.1f ps" $label $here $there]
                    }
                }
            }
        }
    }
}

foreach failure $insertion_failures {
    puts "CLOCK INSERTION FAIL ($corner): $failure"
}
if {[env_file CLOCK_SKEW_REFERENCE] ne "" && ![llength $insertion_failures] && $pin_list ne "" && [file exists $pin_list]} {
    puts "CLOCK INSERTION PASS ($corner)"
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "CLOCK SKEW FAIL ($corner): $problem"
    }
    exit 1
}
if {[llength $insertion_failures]} {
    exit 1
}
puts "CLOCK SKEW PASS ($corner)"
