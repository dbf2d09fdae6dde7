.. ============================================================================
.. 013_eco_closure.rst: second layout of the parity ECO, and its sign-off
.. ============================================================================

===============================================================
Run 013: the parity ECO's misses of run 012, class by class
===============================================================

1 What ran
==========

Run 012 left three misses on the ECO database (signoff/pending at
commit 4f1b06b): data slew at SS on 13 pins, the parity cases in
gate-level simulation, and the balance of the scan chains. Run 013
fixed each at its cause in eco/tb.patch and eco/flow/eco_edit.tcl
(commits c6527b8 and 0b6f28c) and ran ``make eco-flow`` again on the
frozen routed database of run 011, with 8 threads. Figures below come
from the ECO flow's reports (extracted parasitics), from
``signoff run signoff/ptw_top_eco.toml --only electrical,slack,clocks``
on the new database, and from the full sign-off of section 5. Paths
through the macros rest on their typical-only views and are estimates.

2 Causes and fixes
==================

2.1 Data slew
-------------

In run 012 every new cell was held inside the stage-2 channel. The
counter's read multiplexer (``access_rdata = register_rdata | count``
at address 0x03) therefore stood about 90 um east of both its source,
the access_rdata flops of u_context, and its sinks, the read-data pins
of u_reg_bridge, and each read bit crossed that distance twice:

::

   u_context/_9447_/Y (INVx1, frozen)  x =  30 um  ->  u_parity_errors__214_/B  x = 127 um
   u_parity_errors__214_/Y (AO21x1)    x = 127 um  ->  u_reg_bridge/_1123_/C    x =  46 um

The splice had repaired those nets on placement estimates with no
margin, which passed them all; the routed wires then reached 0.371 ns
at SS against the 0.32 ns limit. Two changes:

1. A new cell that drives frozen sinks whose mean lies more than 40 um
   outside the channel now stands at the mean of its frozen pins
   (eco/README.rst, section 4.1). 32 cells moved so, the read
   multiplexer and its inverters, and only the count bits and the
   address decode cross to them. The tap buffers fell from 39 to 22.
2. repair_design on the new nets runs with the frozen flow's margins
   (SLEW_MARGIN 20, CAP_MARGIN 10).

2.2 Gate-level parity cases
---------------------------

The parity cases inject flips through the macro models, which they
find by instance name. The sign-off's gate-level run flattens the
netlist, and Verilator names the tag macro of way 0
``ptw_tb.dut.u_u_s2_cache.u_tag0.u_macro`` there, so the search for a
name ending in ``.u_s2_cache.u_tag0.u_macro`` found none, and every case
stopped at its first injection ("0 macro models named u_s2_cache.u_tag0,
expected 1"). The search now also takes the path after an underscore,
still requires exactly one match, and lists the models it saw when it
fails. ``signoff run signoff/ptw_top_eco.toml --only gatesim`` on the
run 012 netlists then passed every case on both netlists, with
``parity_errors_counted 1`` and ``parity_hit_latency_cycles 6`` printed
by the gate-level run.

2.3 Chain balance
-----------------

Run 012 appended all 17 new flops to chain 3 (1,065 flops against
1,048). eco_edit.tcl now gives each new flop to the chain that is
shortest at that moment and inserts each chain's share where the chain
passes nearest to the new flops, between two clk_core flops, behind a
lockup latch (eco/README.rst, section 4.1). eco_edit.rpt:

::

   Scan: chain 6 takes 2 new flops in front of u_walker/g_slot\[7\].u_slot/ipa_page\[28\]$_DFFE_PP_, 57.5 um from their centre
   Scan: chain 1 takes 2 new flops in front of u_context/g_context\[11\].stored_s2_base\[12\]$_DFF_P_, 78.2 um from their centre
   Scan: chain 5 takes 2 new flops in front of u_s2_cache/result_data\[43\]$_DFF_P_, 41.8 um from their centre
   Scan: chain 2 takes 2 new flops in front of u_walker/g_slot\[6\].u_slot/request\[50\]$_DFF_P_, 8.8 um from their centre
   Scan: chain 0 takes 2 new flops in front of u_context/g_context\[9\].stored_s2_base\[12\]$_DFF_P_, 78.0 um from their centre
   Scan: chain 7 takes 2 new flops in front of u_park/g_stream\[2\].row_state\[23\]$_SDFF_PN0_, 62.8 um from their centre
   Scan: chain 3 takes 2 new flops in front of u_walker/g_slot\[1\].u_slot/request\[50\]$_DFF_P_, 9.8 um from their centre
   Scan: chain 4 takes 3 new flops in front of u_walker/completion_request\[23\]$_DFFE_PP_, 5.5 um from their centre
   Scan: 17 flops from clk_core, 9 lockup latches
   Scan chain lengths before: 1048 1048 1048 1048 1048 1048 1048 1048
   Scan chain lengths after:  1050 1050 1050 1050 1051 1050 1050 1050

eco_edit.tcl also stops (FLW-0964) when the chains end more than one
flop apart. That guard was not seen to fail in this run. A later
``make eco-guard-fail`` on the run 011 database, with chain 0 cut 40
flops short, stopped the splice with FLW-0964 (chains of 1,025 and
1,048 flops). The chain rule of checks/floorplan_check.py, which judges
the same on the final database, failed on the database of run 012.

The chains that pass far from the channel (0, 1 and 7) take two long
shift wires each; the repair buffered them, and the worst data slew of
the database is now on one of them (section 3).

3 Figures before and after
==========================

=====================================  ===========================  ===========================
Figure                                 run 012                      run 013
=====================================  ===========================  ===========================
cells added                            716                          719
cells outside the channel              39 tap buffers               22 tap buffers, 32 read
                                                                    multiplexer cells, 9 lockup
                                                                    latches
nets routed again (ECO route)          2,730                        2,683
route attempts                         2 (DRT-1231, then clean)     2 (DRT-1231 on the same
                                                                    pin, then clean); 18.3 and
                                                                    21.6 min, 24.8 GB
router markers, antenna violations     0, 0                         0, 0
setup at SS, flow                      +15.1 ps                     +15.0 ps
hold at FF, flow                       +1.3 ps                      +1.3 ps
P4 from the stage-2 macros, SS         +249.3 ps                    +257.3 ps
P4 into the hit register, SS           +322.4 ps                    +319.0 ps
setup at SS, sign-off                  +3.4 ps                      +1.8 ps
hold at FF, sign-off                   +1.3 ps                      +1.3 ps
data slew at SS, sign-off              0.371 ns on 13 pins (miss)   0.308 ns, worst
                                                                    u_context/g_context[11].
                                                                    stored_s2_base[12]/SI
scan chains                            1,048 x 7 and 1,065          1,050 x 7 and 1,051
gate-level parity cases                fail (no injection)          pass (section 5)
=====================================  ===========================  ===========================

The flow columns come from eco_timing_start.rpt and
eco_timing_final.rpt (functional mode). P4 keeps 257.3 ps of its
275.7 ps at the start, above the 150 ps held for the change.

The sign-off's setup slack is 13 ps below the flow's, as in run 012.
Its worst path runs from the input port req_data[50] to
u_ingress/req_stream_ready[3], far from the ECO's cells, and had
+15.9 ps in the frozen block's sign-off:

::

                                        frozen (run 011)   ECO (run 013)
   reference clock of the input budget  0.4102 ns          0.4263 ns
   data, port to D pin                  0.4975 ns          0.5051 ns
   capture clock at the endpoint        0.4380 ns          0.4483 ns (after one period)
   library setup time                   29.4 ps            30.1 ps
   clk_core port net, extracted         5.82 fF            8.07 fF
   coupling entries of that net         27                 55

The sign-off counts each port budget from the mean clock arrival at
the registers, through a reference register near that mean ('signoff
help timing'). The whole clk_core tree arrives later in the ECO
database: the own clock check reads a mean of 425.6 ps at SS against
410.1 ps, a minimum of 364.1 against 353.5 ps and a maximum of 513.9
against 498.9 ps. The budget's reference rose by 16.1 ps and the
endpoint's clock by 10.3 ps, and the data part grew by 7.6 ps, which
makes the 14.1 ps lost. The root net, from the clk_core pin to the
first buffers, kept its wire but gained 2.25 fF of coupling from signal
wires that the ECO route laid beside it. The route takes the clock
tree's spacing rule off while it runs (eco/flow/eco_route.tcl), since
the tree's own wires read back from the database break the rule at the
M1 and M2 pins, so rerouted neighbours may run at minimum spacing next
to the tree. That is the likely cause of the later arrivals; the
coupling was compared for the root net only. The flow's report, which reads the SDC's input delays from
the frozen database, does not follow the arrival and shows +15.0 ps.
The path passes; a route that keeps the tree's spacing is not tried
yet.

runs/013_eco_region.png shows the stage-2 channel with the new cells
outlined in red, and runs/013_eco_die.png the whole die, where the read
multiplexer stands beside the register bridge in the west and the
lockup latches beside their chains (``make eco-flow``,
eco/flow/eco_picture.py).

4 Own checks
============

``make eco-checks`` on the new database: SCAN PASS (8 chains, 1,050
and 1,051 flops), VT PASS (0% SLVT), CLOCK SKEW PASS at SS and FF, and
every item of checks/floorplan_check.py --final, chain balance among
them, passes.

5 Sign-off
==========

The full sign-off of this database ran as part of run 014
(014_release.rst), with ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF
PASS for ptw_top_eco with 30 checks passed and antenna, levels, faults
and record not applicable. The checks that judge the change give the
following.

==========================  ======================================================================
Check                       Result on the ECO database
==========================  ======================================================================
frozen                      pins, pin order, outline and placement: 0 changes; 719 cells added,
                            0 moved, 0 resized, 0 removed, 2,587 nets routed again
slack                       setup +1.8 ps at SS (req_data[50] to u_ingress/req_stream_ready[3]),
                            hold +1.3 ps at FF
electrical                  13 of 13 items passed; data slew 0.308 ns at SS
clocks                      clock pin slew 42.7 ps at TT, port skew 43.4 ps at SS
gatesim                     24 of 24 items, the parity cases on both netlists among them
goals                       bench_parity_errors_counted 1, bench_parity_hit_latency_cycles 6
mutants, coverage           28 of 30 and 19 of 20; 99.8% lines, 99.1% branches
equiv, rtl, lvs, drc        passed
==========================  ======================================================================
